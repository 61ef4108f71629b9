#!/usr/bin/env bash
# power and area recovery on the routed ECO database in BUILD_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

build=$BUILD_DIR
reports=$build/reports
openroad="openroad -no_init -no_splash -exit"
setting() {
    sed -n "s/^set recover($1) \([0-9]*\)$/\1/p" flow/lp/settings.tcl "$FLOW_SETTINGS" | tail -n 1
}
rounds=$(setting rounds)
threads=$(setting threads)
[ -n "$rounds" ] && [ -n "$threads" ] || { echo "recover: no recover(rounds) or recover(threads) in the settings" >&2; exit 1; }
mkdir -p $reports
rm -f $build/5_recover.odb $reports/recover_*

extract() {
    RECOVER_DB=$1 RECOVER_SPEF=$2 $openroad flow/lp/recover_extract.tcl
}

# both modes, each in a session of its own
check() {
    local status=0
    for mode in func shift; do
        RECOVER_DB=$1 RECOVER_SPEF=$2 RECOVER_NAME=$3 RECOVER_MODE=$mode $openroad flow/lp/recover_check.tcl || status=1
    done
    return $status
}

# a change of threshold voltage alone leaves every wire as it is
route() {
    if grep -q . $build/recover_nets.txt; then
        ECO_ROUTE_IN=$build/5_1_recover_place.odb ECO_ROUTE_NETS=$build/recover_nets.txt \
            ECO_ROUTE_OUT=$build/5_2_recover_route.odb ECO_ROUTE_THREADS=$threads $openroad flow/scripts/eco_route.tcl
        cp $build/eco_route_summary.txt $reports/recover_route_$1.txt
    else
        cp $build/5_1_recover_place.odb $build/5_2_recover_route.odb
        echo "no net to route" > $reports/recover_route_$1.txt
    fi
}

summary() {
    {
        cat $reports/recover_resize.txt
        for name in before $1; do
            echo "$name:"
            cat $reports/recover_${name}_func_summary.txt $reports/recover_${name}_shift_summary.txt
            grep -E '^(Design area|Total) ' $reports/recover_${name}_func_power.txt
        done
        for report in $reports/recover_route_*.txt; do
            echo "$(basename $report .txt):"
            grep -E '^(nets routed|detailed route|markers|open nets|pins of routed|time)' $report || cat $report
        done
    } > $reports/recover_summary.txt
    cat $reports/recover_summary.txt
}

echo "== recover: extraction and timing of the ECO database"
extract $build/5_eco.odb $build/5_recover_before.spef
check $build/5_eco.odb $build/5_recover_before.spef before || echo "recover: the ECO database misses already"
echo "== recover: resizing"
RECOVER_DB=$build/5_eco.odb RECOVER_SPEF=$build/5_recover_before.spef $openroad flow/lp/recover_resize.tcl
echo "== recover: route"
route 0
for round in $(seq 1 "$rounds"); do
    echo "== recover: extraction and timing, round $round"
    extract $build/5_2_recover_route.odb $build/5_recover.spef
    if check $build/5_2_recover_route.odb $build/5_recover.spef round$round; then
        echo "recover: no miss after round $round"
        summary round$round
        cp $build/5_2_recover_route.odb $build/5_recover.odb
        exit 0
    fi
    if [ "$round" -eq "$rounds" ]; then
        break
    fi
    echo "== recover: repair on the extracted wires, round $round"
    RECOVER_DB=$build/5_2_recover_route.odb RECOVER_SPEF=$build/5_recover.spef $openroad flow/lp/recover_repair.tcl \
        2>&1 | tee $reports/recover_repair_$round.txt
    route $round
done
echo "recover: misses left after $rounds rounds" >&2
exit 1
