#!/usr/bin/env bash
# the project's test command: model, formal and function checks beside the flow through global placement,
# then the floorplan check, the early sign-off and the spare check on the globally placed design
set -uo pipefail
cd "$(dirname "$0")/.."

# cores per step, at most 15 at once: the model check, the formal check and synthesis take one each, the function
# checks that follow synthesis six, and floorplan to global placement kit(threads) of flow/settings.tcl, eight
function_cores=6
early_cores=6

logs=build/check
rm -rf "$logs"
mkdir -p "$logs"

# one step, its output in its own log and its result in a status file
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    echo "$status $((SECONDS - start))" > "$logs/$name.status"
    echo "== $name: exit $status after $((SECONDS - start)) s"
}

# a step that can't run because an earlier one failed is a failure of its own
not_run() {
    local name=$1
    shift
    echo "not run: $*" > "$logs/$name.log"
    echo "1 0" > "$logs/$name.status"
    echo "== $name: not run, $*"
}

succeeded() {
    [ "$(cut -d' ' -f1 "$logs/$1.status")" = 0 ]
}

# the patched sources of releases 1.2 to 1.7 first, since the spare flow and the function checks read them
step lp-source make --no-print-directory lp-src
step dense-source make --no-print-directory dense-src
step fast-source make --no-print-directory fast-src
step spare-source make --no-print-directory spare-src
step eco2-source make --no-print-directory eco2-src
step eco3-source make --no-print-directory eco3-src

# the fast build's constraints against its configuration, and the generator against the released constraints
step sdc scripts/sdc.py --check

# functional checks, beside the flow
step model python3 model/check_model.py &
step formal sh -c 'cd tests/formal && sby -f --prefix ../../build/check/formal/score_depth score_depth.sby' &

# release 1.0, then ECO 1 on its patched copy of the sources, one after the other on the same cores. Releases 1.2 and
# 1.3 have the same patched sources and bench as ECO 1, and releases 1.4 and 1.5 the same bench, so their lock and
# design alone are checked. Revisions 1.2 and 1.3 (releases 1.6 and 1.7) each have a bench of their own, which runs on
# their RTL. They start when the spare build's synthesis has ended (its checksum file is written on success) or the
# flow step has stopped: synthesis maps in one ABC process whose time follows the machine's load, and it sets the
# length of the flow step, while these checks have room beside floorplan to global placement.
(
    waited=$SECONDS
    until [ -f build/spare/synth.sha256 ] || [ -f "$logs/place.status" ]; do
        sleep 5
    done
    echo "== function checks: waited $((SECONDS - waited)) s for the spare build's synthesis"
    step function signoff run signoff/fwd_engine.toml -j "$function_cores" --only lock,design,bench,coverage,mutants --out build/signoff-function
    step eco1-source make --no-print-directory eco1-src
    if succeeded eco1-source; then
        step eco1-function signoff run signoff/fwd_engine_eco1.toml -j "$function_cores" --only lock,design,bench --out build/signoff-function-eco1
    else
        not_run eco1-function "the ECO 1 sources could not be made"
    fi
    if succeeded lp-source; then
        step lp-function signoff run signoff/fwd_engine_lp.toml -j "$function_cores" --only lock,design --out build/signoff-function-lp
    else
        not_run lp-function "the release 1.2 sources could not be made"
    fi
    if succeeded dense-source; then
        step dense-function signoff run signoff/fwd_engine_dense.toml -j "$function_cores" --only lock,design --out build/signoff-function-dense
    else
        not_run dense-function "the release 1.3 sources could not be made"
    fi
    if succeeded fast-source; then
        step fast-function signoff run signoff/fwd_engine_fast.toml -j "$function_cores" --only lock,design --out build/signoff-function-fast
    else
        not_run fast-function "the release 1.4 sources could not be made"
    fi
    if succeeded spare-source; then
        step spare-function signoff run signoff/fwd_engine_spare.toml -j "$function_cores" --only lock,design --out build/signoff-function-spare
    else
        not_run spare-function "the release 1.5 sources could not be made"
    fi
    if succeeded eco2-source; then
        step eco2-function signoff run signoff/fwd_engine_eco2.toml -j "$function_cores" --only lock,design,bench --out build/signoff-function-eco2
    else
        not_run eco2-function "the revision 1.2 sources could not be made"
    fi
    if succeeded eco3-source; then
        step eco3-function signoff run signoff/fwd_engine_eco3.toml -j "$function_cores" --only lock,design,bench --out build/signoff-function-eco3
    else
        not_run eco3-function "the revision 1.3 sources could not be made"
    fi
) &

# the flow of release 1.5, the implementation under work, through global placement, then the three checks of its
# database side by side: the spare check runs on the spare stage's cells placed there without a tree
(
    step place make --no-print-directory spare-gpl
    if succeeded place; then
        step floorplan make --no-print-directory spare-check-floorplan-gpl &
        step early signoff run signoff/fwd_engine_spare.toml -j "$early_cores" --early build/spare/3_1_gpl.odb --out build/signoff-early &
        step spares make --no-print-directory spare-check-spares-gpl &
        wait
    else
        not_run floorplan "global placement failed"
        not_run early "global placement failed"
        not_run spares "global placement failed"
    fi
) &

wait

# every step's log in a fixed order, then the summary
passed=0
failed=0
names=()
for name in model formal sdc function eco1-source eco1-function lp-source lp-function dense-source dense-function fast-source fast-function spare-source spare-function eco2-source eco2-function eco3-source eco3-function place floorplan early spares; do
    status=1
    seconds=0
    if [ -f "$logs/$name.status" ]; then
        read -r status seconds < "$logs/$name.status"
    fi
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "== $name: passed in $seconds s, $logs/$name.log"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "== $name: FAILED after $seconds s, $logs/$name.log"
    fi
    cat "$logs/$name.log" 2>/dev/null || echo "no log"
done

if [ ${#names[@]} -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
