#!/usr/bin/env bash
# the mask list on a release stream against itself, against copies with one change each and, if given, against an
# earlier release: every outcome must be the listed one. usage: tests/masks/faults.sh RELEASE.gds [EARLIER.gds]
set -uo pipefail
cd "$(dirname "$0")/../.."
[ $# -ge 1 ] || { echo "usage: tests/masks/faults.sh RELEASE.gds [EARLIER.gds]"; exit 1; }
release=$1
earlier=${2:-}
work=${FAULT_DIR:-build/masks/faults}
threads=${FAULT_THREADS:-4}
rm -rf "$work"
mkdir -p "$work"

for change in copy m2_add m2_remove label_add gate_add unknown_layer second_top renamed_top; do
    klayout -zz -r tests/masks/make_change.py -rd input="$release" -rd output="$work/$change.gds" -rd change=$change \
        > "$work/$change-write.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^make_change: $change," "$work/$change-write.log"; then
        tail -n 20 "$work/$change-write.log"
        echo "faults: FAIL, $change could not be written"
        exit 1
    fi
    grep "^make_change:" "$work/$change-write.log"
done
# a stream cut short
head -c $(($(stat -c %s "$release") / 2)) "$release" > "$work/truncated.gds"

# last field of a layer's row in one section of a list
row() {
    awk -v section="$2" -v layer="$3" 'index($0, section) == 1 {inside = 1; next} /^$/ {inside = 0}
        inside && $1 == layer {print $NF}' "$1"
}

failed=0
cases=0
run() {
    local name=$1 before=$2 after=$3 outcome=$4 expected=$5
    cases=$((cases + 1))
    /usr/bin/time -f "faults: $name took %e s, peak %M KB" -o "$work/$name.time" \
        klayout -zz -r scripts/mask_list.py -rd before="$before" -rd after="$after" -rd out="$work/$name.txt" \
        -rd threads="$threads" > "$work/$name.log" 2>&1
    local status=$?
    local last listed
    last=$(tail -n 1 "$work/$name.log")
    listed=$(tail -n 1 "$work/$name.txt" 2>/dev/null)
    local good=1
    case $outcome in
        PASS) [ $status -eq 0 ] && [[ $last == "mask_list: PASS"* ]] || good=0 ;;
        FAIL) [ $status -ne 0 ] && [[ $last == "mask_list: FAIL"* ]] || good=0 ;;
    esac
    [[ $last == *"$expected"* ]] && [ "$listed" = "$last" ] || good=0
    if [ $good -eq 1 ]; then
        echo "faults: $name gives $outcome as it must: $last"
    else
        echo "faults: $name is wrong (exit $status, expected $outcome with '$expected'): $last"
        failed=$((failed + 1))
    fi
    grep "^faults:" "$work/$name.time"
}

# a count in the list must be one of the allowed values
count() {
    local name=$1 section=$2 layer=$3 allowed=$4
    local value
    value=$(row "$work/$name.txt" "$section" "$layer")
    if [[ " $allowed " == *" $value "* ]] && [ -n "$value" ]; then
        echo "faults: $name lists $layer in '$section' with $value"
    else
        echo "faults: $name lists $layer in '$section' with '${value}', not one of $allowed"
        failed=$((failed + 1))
    fi
}

run same "$release" "$release" PASS "PASS, 0 layers differ (none)"
run copy "$release" "$work/copy.gds" PASS "PASS, 0 layers differ (none)"
run m2_add "$release" "$work/m2_add.gds" PASS "PASS, 1 layers differ (M2)"
count m2_add "layers that differ" 20/0 "1 2"
run m2_remove "$release" "$work/m2_remove.gds" PASS "PASS, 1 layers differ (M2)"
count m2_remove "layers that differ" 20/0 "1 2"
run label_add "$release" "$work/label_add.gds" PASS "PASS, 0 layers differ (none)"
count label_add "labels, not masks" 40/2 "1"
run gate_add "$release" "$work/gate_add.gds" FAIL "layers below M1 differ (Gate)"
count gate_add "layers that differ" 7/0 "1"
run unknown_layer "$release" "$work/unknown_layer.gds" FAIL "layer 255/0 is not in the kit layer map"
run second_top "$release" "$work/second_top.gds" FAIL "after file has 2 top cells"
run renamed_top "$release" "$work/renamed_top.gds" FAIL "top cells differ"
run truncated "$release" "$work/truncated.gds" FAIL "cannot read after file"
if [ -n "$earlier" ]; then
    run earlier "$earlier" "$release" FAIL "layers below M1 differ"
fi

if [ $failed -ne 0 ]; then
    echo "faults: FAIL, $failed of $cases cases or counts wrong"
    exit 1
fi
echo "faults: PASS, $cases cases as expected"
