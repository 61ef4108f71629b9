#!/usr/bin/env bash
# the sign-off command on the built design, then the project's own checks beyond it.
# SIGNOFF_NAME picks the configuration (fwd_engine, fwd_engine_eco1, fwd_engine_lp, fwd_engine_dense, fwd_engine_fast,
# fwd_engine_spare, fwd_engine_eco2 or fwd_engine_eco3) and SIGNOFF_BUILD its build folder.
set -uo pipefail
cd "$(dirname "$0")/.."

config=${SIGNOFF_NAME:-fwd_engine}
build=${SIGNOFF_BUILD:-build/flow}
work=build/check-$config
mkdir -p $work

# the dense derivative's settings and outline, and its hold-fix cell target
hold_limit=
if [ "$config" = fwd_engine_dense ]; then
    export FLOW_SETTINGS=flow/dense/settings.tcl CHECK_OUTLINE=dense
    hold_limit=3000
fi
# the 900 MHz speed grade's settings and constraints, in release 1.0's outline, and its hold-fix cell target
if [ "$config" = fwd_engine_fast ]; then
    export FLOW_SETTINGS=flow/fast/settings.tcl FLOW_CONSTRAINTS=constraints/fast
    hold_limit=3000
fi
# release 1.5: the speed grade's constraints and targets with the spare cells, which their own check holds to their plan
spares=
if [ "$config" = fwd_engine_spare ]; then
    export FLOW_SETTINGS=flow/spare/settings.tcl FLOW_CONSTRAINTS=constraints/fast
    hold_limit=3000
    spares=1
fi

# release 1.6: the fix on release 1.5's final database, whose taken spares the spare check reads, and whose masks are
# listed against release 1.5's GDS
taken=
masks=
if [ "$config" = fwd_engine_eco2 ]; then
    export FLOW_SETTINGS=flow/eco2/settings.tcl FLOW_CONSTRAINTS=constraints/fast
    hold_limit=3000
    spares=1
    taken=flow/eco2/taken.txt
    base=${SIGNOFF_BASE:-build/spare}
    base_sums=flow/eco2/base.sha256
    masks=$base/6_final.gds
fi
# release 1.7: the same for the fix on release 1.6's final database
if [ "$config" = fwd_engine_eco3 ]; then
    export FLOW_SETTINGS=flow/eco2/settings.tcl FLOW_CONSTRAINTS=constraints/fast
    hold_limit=3000
    spares=1
    taken=flow/eco3/taken.txt
    base=${SIGNOFF_BASE:-build/eco2}
    base_sums=flow/eco3/base.sha256
    masks=$base/6_final.gds
fi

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
    signoff run signoff/$config.toml --out build/signoff/$config ${SIGNOFF_FLAGS:-} | tee build/signoff-$config.log
    tail -n 1 build/signoff-$config.log | grep -q '^SIGNOFF PASS'
}

step signoff verdict
# the ECO adds cells to the final database alone, so it has no placed database of its own
if [ -f $build/3_place.odb ]; then
    step floorplan env CHECK_DB=$build/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
fi
step layout env CHECK_DB=$build/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
if [ -n "$hold_limit" ]; then
    step hold-cells env HOLD_DB=$build/6_final.odb HOLD_LIMIT=$hold_limit HOLD_OUT=$work/hold_cells.txt \
        openroad -no_init -no_splash -exit scripts/hold_cells.tcl
fi
if [ -n "$spares" ]; then
    step spares env CHECK_DB=$build/6_final.odb CHECK_OUT=$work/spare_check.txt CHECK_LIST=$build/views/fwd_engine_spares.txt \
        CHECK_TAKEN=$taken openroad -no_init -no_splash -exit scripts/check_spares.tcl
fi
if [ -n "$masks" ]; then
    step base sh -c "cd $base && sha256sum --check --strict" < $base_sums
    step masks klayout -zz -r scripts/mask_list.py -rd before=$masks -rd after=$build/6_final.gds \
        -rd out=$build/views/fwd_engine_masks.txt -rd threads=4
fi
step scan env CHECK_WORK=$work/scan scripts/scan_shift.sh $build/6_final.v
step views env CHECK_BUILD=$build CHECK_WORK=$work/views openroad -no_init -no_splash -exit scripts/check_views.tcl
step reset-synth env CHECK_WORK=$work/xcheck-synth scripts/reset_xcheck.sh $build/1_synth.v
step reset-final env CHECK_WORK=$work/xcheck-final scripts/reset_xcheck.sh $build/6_final.v

if [ ${#names[@]} -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
