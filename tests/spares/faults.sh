#!/usr/bin/env bash
# the spare check on a database without spares and on copies of a spare database with one fault each: every run
# must fail, naming its fault. usage: tests/spares/faults.sh BEFORE.odb SPARES.odb [CHECK_TREE]
set -uo pipefail
cd "$(dirname "$0")/../.."
[ $# -ge 2 ] || { echo "usage: tests/spares/faults.sh BEFORE.odb SPARES.odb [CHECK_TREE]"; exit 1; }
before=$1
spares=$2
tree=${3:-1}
work=${FAULT_DIR:-build/spare/faults}
rm -rf "$work"
mkdir -p "$work"

for fault in cut moved load resized touchable; do
    FAULT_DB=$spares FAULT_DIR=$work FAULT_NAME=$fault openroad -no_init -no_splash -exit tests/spares/faults.tcl \
        > "$work/$fault-write.log" 2>&1 || { tail -n 20 "$work/$fault-write.log"; echo "faults: FAIL, $fault could not be written"; exit 1; }
done

failed=0
run() {
    local name=$1 database=$2 expected=$3
    CHECK_DB=$database CHECK_OUT=$work/$name.txt CHECK_TREE=$tree openroad -no_init -no_splash -exit scripts/check_spares.tcl \
        > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "check_spares: FAIL" "$work/$name.log" && grep -q -- "$expected" "$work/$name.log"; then
        echo "faults: $name fails as it must: $(grep -m1 -- "$expected" "$work/$name.log")"
    else
        echo "faults: $name was not caught (exit $status, no '$expected'), see $work/$name.log"
        failed=$((failed + 1))
    fi
}
run none "$before" "spare_g01_sdfh_0 is missing"
run cut "$work/cut.odb" "spare_g07_nand2_1/A is open"
run moved "$work/moved.odb" "spare_g07_inv_0 is at"
run load "$work/load.odb" "spare_g07_inv_0/Y drives 1 loads"
run resized "$work/resized.odb" "spare_g07_inv_0 is INVx2_ASAP7_75t_L"
run touchable "$work/touchable.odb" "spare_g07_inv_0 is not dont_touch"
[ $failed -eq 0 ] || { echo "faults: FAIL, $failed faults not caught"; exit 1; }
echo "faults: PASS, every fault caught"
