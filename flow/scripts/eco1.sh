#!/usr/bin/env bash
# ECO 1 on the release 1.0 database in ECO_BASE, built in BUILD_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

build=$BUILD_DIR
openroad="openroad -no_init -no_splash -exit"
rounds=$(sed -n 's/^set eco1(rounds) \([0-9]*\)$/\1/p' flow/settings.tcl)
[ -n "$rounds" ] || { echo "eco1: no eco1(rounds) in flow/settings.tcl" >&2; exit 1; }
mkdir -p $build/reports

route() {
    ECO_ROUTE_HELD=boxes ECO_ROUTE_IN=$build/5_1_eco_place.odb ECO_ROUTE_NETS=$build/eco1_nets.txt ECO_ROUTE_OUT=$build/5_eco.odb \
        $openroad flow/scripts/eco_route.tcl
}

# extraction writes the final database and GDS first, then each mode is timed on the extracted wires
check() {
    FINISH_INPUT=$build/5_eco.odb $openroad flow/scripts/finish.tcl
    local status=0
    for mode in func shift; do
        ECO_CHECK_MODE=$mode $openroad flow/scripts/eco1_check.tcl || status=1
    done
    return $status
}

echo "== eco1: logic and places"
$openroad flow/scripts/eco1.tcl
echo "== eco1: route"
route
for round in $(seq 1 "$rounds"); do
    echo "== eco1: extraction and timing, round $round"
    if check; then
        echo "eco1: no miss after round $round"
        klayout -zz -r flow/scripts/eco_picture.py -rd gds=$build/6_final.gds -rd defin=$build/6_final.def \
            -rd prefix=eco1_ -rd picture=$build/reports/eco1_cells.png
        exit 0
    fi
    if [ "$round" -eq "$rounds" ]; then
        break
    fi
    echo "== eco1: repair on the extracted wires, round $round"
    $openroad flow/scripts/eco1_repair.tcl
    route
done
echo "eco1: misses left after $rounds rounds" >&2
exit 1
