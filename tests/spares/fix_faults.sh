#!/usr/bin/env bash
# the spare check's fix mode (CHECK_TAKEN) on a copy of a spare database that a stand-in fix has used: with the list of
# what it took the check must pass, and with each bad list it must fail, naming its fault.
# usage: tests/spares/fix_faults.sh SPARES.odb [CHECK_TREE]
set -uo pipefail
cd "$(dirname "$0")/../.."
[ $# -ge 1 ] || { echo "usage: tests/spares/fix_faults.sh SPARES.odb [CHECK_TREE]"; exit 1; }
spares=$1
tree=${2:-1}
work=${FAULT_DIR:-build/spare/fix_faults}
rm -rf "$work"
mkdir -p "$work"

# the stand-in fix
STITCH_DB=$spares STITCH_OUT=$work/stitched.odb STITCH_NETLIST=$work/stitched.v \
    openroad -no_init -no_splash -exit tests/spares/stitch.tcl > "$work/stitch.log" 2>&1 \
    || { tail -n 20 "$work/stitch.log"; echo "fix_faults: FAIL, the stitch could not be written"; exit 1; }
FAULT_DB=$work/stitched.odb FAULT_OUT=$work/used.odb openroad -no_init -no_splash -exit tests/spares/fix_faults.tcl \
    > "$work/used-write.log" 2>&1 || { tail -n 20 "$work/used-write.log"; echo "fix_faults: FAIL, the fix could not be written"; exit 1; }

# taken lists
cat > "$work/good.txt" <<'LIST'
# stand-in for the list that a fix commits
spare_g07_sdfh_0    # stitched into a shortest chain
spare_g08_nand2_0   # A on the low tie of group g07
spare_g07_tielo
spare_g01_sdfh_0
spare_g01_sdfh_1
spare_g02_sdfh_0
spare_g02_sdfh_1
LIST
grep -v '^spare_g07_sdfh_0' "$work/good.txt" > "$work/unlisted.txt"
{ cat "$work/good.txt"; echo spare_g07_nand2_1; } > "$work/tied.txt"
{ cat "$work/good.txt"; echo spare_g08_tiehi; } > "$work/tie_unused.txt"
grep -v '^spare_g07_tielo' "$work/good.txt" > "$work/tie_unlisted.txt"
{ cat "$work/good.txt"; echo spare_g07_nand9; } > "$work/unplanned.txt"
{ cat "$work/good.txt"; echo "spare_g07_inv_0 spare_g07_inv_1"; } > "$work/unreadable.txt"

failed=0
check() {
    local name=$1 taken=$2
    if [ -n "$taken" ]; then
        CHECK_DB=$work/used.odb CHECK_TAKEN=$taken CHECK_OUT=$work/$name-report.txt CHECK_LIST=$work/$name-left.txt CHECK_TREE=$tree \
            openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$work/$name.log" 2>&1
    else
        CHECK_DB=$work/used.odb CHECK_OUT=$work/$name-report.txt CHECK_TREE=$tree \
            openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$work/$name.log" 2>&1
    fi
}
must_fail() {
    local name=$1 taken=$2 expected=$3
    check "$name" "$taken"
    local status=$?
    if [ $status -ne 0 ] && grep -q "check_spares: FAIL" "$work/$name.log" && grep -q -- "$expected" "$work/$name.log"; then
        echo "fix_faults: $name fails as it must: $(grep -m1 -- "$expected" "$work/$name.log")"
    else
        echo "fix_faults: $name was not caught (exit $status, no '$expected'), see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# the good list passes, reports the reach misses that it leaves and writes the spares left
check good "$work/good.txt"
status=$?
planned=$(grep -c '^spare_' flow/spare/cells.txt)
left=$(grep -c '^[a-z0-9]* *spare_' "$work/good-left.txt" 2>/dev/null)
if [ $status -eq 0 ] && grep -q "check_spares: PASS" "$work/good.log" \
    && grep -q "beyond it, listed below, which the fix mode reports and does not fail" "$work/good-report.txt" \
    && grep -q "  beyond reach: " "$work/good-report.txt" \
    && grep -q "^# taken: 7 of $planned planned spares" "$work/good-left.txt" && [ "$left" -eq $((planned - 7)) ] \
    && ! grep -q -E ' (spare_g07_sdfh_0|spare_g08_nand2_0|spare_g07_tielo|spare_g0[12]_sdfh_[01]) ' "$work/good-left.txt"; then
    echo "fix_faults: good passes, $(grep -c '  beyond reach: ' "$work/good-report.txt") flip-flops beyond reach reported, $left spares left"
else
    echo "fix_faults: good did not pass as it must (exit $status, $left spares left), see $work/good.log"
    failed=$((failed + 1))
fi

must_fail strict "" "spare_g07_sdfh_0/SE is on"
must_fail unlisted "$work/unlisted.txt" "spare_g07_sdfh_0 is connected off its plan but not listed"
must_fail tied "$work/tied.txt" "spare_g07_nand2_1 is listed in .* but still tied off as planned"
must_fail tie_unused "$work/tie_unused.txt" "spare_g08_tiehi is listed in .* but its tie net feeds its own group alone"
must_fail tie_unlisted "$work/tie_unlisted.txt" "drives spare_g08_nand2_0/A, outside group g07, and spare_g07_tielo is not listed"
must_fail unplanned "$work/unplanned.txt" "spare_g07_nand9 in .* is not a planned spare"
must_fail unreadable "$work/unreadable.txt" "unreadable line in .*: spare_g07_inv_0 spare_g07_inv_1"
must_fail missing "$work/absent.txt" "absent.txt is missing"
[ $failed -eq 0 ] || { echo "fix_faults: FAIL, $failed cases wrong"; exit 1; }
echo "fix_faults: PASS, the good fix passes and every fault is caught"
