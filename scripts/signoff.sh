#!/usr/bin/env bash
# the sign-off command on the built design, then the project's own checks beyond it
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        names+=("$name")
    fi
}

# only SIGNOFF PASS counts, so an open verdict fails here too
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
verdict() {
    signoff run signoff/fwd_engine.toml --out build/signoff/fwd_engine ${SIGNOFF_FLAGS:-} | tee build/signoff.log
    tail -n 1 build/signoff.log | grep -q '^SIGNOFF PASS'
}

step signoff verdict
step floorplan env CHECK_DB=build/flow/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step layout env CHECK_DB=build/flow/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step scan scripts/scan_shift.sh build/flow/6_final.v
step views openroad -no_init -no_splash -exit scripts/check_views.tcl
step reset-synth scripts/reset_xcheck.sh build/flow/1_synth.v
step reset-final scripts/reset_xcheck.sh build/flow/6_final.v

if [ ${#names[@]} -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
