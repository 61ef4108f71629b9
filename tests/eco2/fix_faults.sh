#!/usr/bin/env bash
# the fix stage's guards on bad inputs: a base that is not release 1.5, a patch line whose old net is wrong, a taken
# list that differs from the patch, and the term proof on a netlist whose ~setup inverter is a buffer. With release
# 1.6's folder as well, ECO 3's: a taken list that still names the spare that ECO 3 gives back, and the term proof on a
# patch that leaves apb_state[1]'s reset pin in place. Every case must fail, naming its fault.
# usage: tests/eco2/fix_faults.sh BASE_FOLDER [ECO3_BASE_FOLDER]
set -uo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 1 ] || [ $# -eq 2 ] || { echo "usage: tests/eco2/fix_faults.sh BASE_FOLDER [ECO3_BASE_FOLDER]"; exit 1; }
base=$1
eco3_base=${2:-}
work=${FAULT_DIR:-build/eco2/faults}
rm -rf "$work"
mkdir -p "$work/base"
export FLOW_SETTINGS=flow/eco2/settings.tcl
failed=0

expect() {
    local name=$1 pattern=$2 status=$3
    if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "fix_faults: $name fails as it must: $(grep -m1 -- "$pattern" "$work/$name.log")"
    else
        echo "fix_faults: $name was not caught (exit $status, no '$pattern'), see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# a base whose database differs by one byte
cp "$base/6_final.v" "$base/6_final.gds" "$work/base/"
cp "$base/6_final.odb" "$work/base/6_final.odb"
printf '\001' | dd of="$work/base/6_final.odb" bs=1 seek=4096 conv=notrunc status=none
(cd "$work/base" && sha256sum --check --strict) < flow/eco2/base.sha256 > "$work/changed-base.log" 2>&1
expect changed-base "6_final.odb: FAILED" $?

# a moved pin whose old net is not the one in the patch
sed 's/^\(u_apb._4401_ \+A2 \+\)u_apb._1338_/\1u_apb._1337_/' flow/eco2/patch.txt > "$work/wrong-net.txt"
ECO_BASE=$base ECO_PATCH=$work/wrong-net.txt ECO_CONNECTED=$work/wrong-net.odb ECO_NETS=$work/wrong-net.nets \
    openroad -no_init -no_splash -exit flow/eco2/connect.tcl > "$work/wrong-net.log" 2>&1
expect wrong-net "u_apb._4401_/A2 is on u_apb._1338_, and the patch expects u_apb._1337_" $?

# a taken list without one of the patch's spares
grep -v '^spare_g36_or2$' flow/eco2/taken.txt > "$work/short-list.txt"
ECO_BASE=$base ECO_TAKEN=$work/short-list.txt ECO_CONNECTED=$work/short-list.odb ECO_NETS=$work/short-list.nets \
    openroad -no_init -no_splash -exit flow/eco2/connect.tcl > "$work/short-list.log" 2>&1
expect short-list "short-list.txt lists" $?

# the term proof on a netlist with one gate changed
sed 's/^ INVx1_ASAP7_75t_L \\u_apb._4831_ / BUFx2_ASAP7_75t_L \\u_apb._4831_ /' "$base/6_final.v" > "$work/changed-gate.v"
cmp -s "$base/6_final.v" "$work/changed-gate.v" && { echo "fix_faults: the gate to change is not in $base/6_final.v"; exit 1; }
python3 flow/eco2/terms.py "$work/changed-gate.v" > "$work/changed-gate.log" 2>&1
expect changed-gate "FAILS: u_apb._1728_ is the complement of the APB setup decode" $?

if [ -n "$eco3_base" ]; then
    # ECO 3's taken list with the AND2 that its patch gives back
    { cat flow/eco3/taken.txt; echo spare_g34_and2; } > "$work/given-back.txt"
    ECO=eco3 ECO_BASE=$eco3_base ECO_BASE_TAKEN=flow/eco2/taken.txt ECO_TAKEN=$work/given-back.txt \
        ECO_CONNECTED=$work/given-back.odb ECO_NETS=$work/given-back.nets \
        openroad -no_init -no_splash -exit flow/eco2/connect.tcl > "$work/given-back.log" 2>&1
    expect given-back "given-back.txt lists" $?

    # ECO 3's term proof on a patch without the move of apb_state[1]'s reset pin
    grep -v '^u_apb._4833_ ' flow/eco3/patch.txt > "$work/reset-kept.txt"
    python3 flow/eco3/terms.py "$eco3_base/6_final.v" "$work/reset-kept.txt" > "$work/reset-kept.log" 2>&1
    expect reset-kept "FAILS: u_apb.apb_state\[1\] takes revision 1.3's next state" $?
fi

[ $failed -eq 0 ] || { echo "fix_faults: FAIL, $failed faults not caught"; exit 1; }
echo "fix_faults: PASS, every fault caught"
