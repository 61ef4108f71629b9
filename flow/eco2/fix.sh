#!/usr/bin/env bash
# a metal-only ECO (ECO, eco2 by default, with its files in flow/ECO) on the final database in ECO_BASE, built in
# BUILD_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

build=$BUILD_DIR
export ECO=${ECO:-eco2}
files=flow/$ECO
openroad="openroad -no_init -no_splash -exit"
mkdir -p $build/reports

# the fix is made on the release before as released, whose netlist the terms of the patch are proved on
echo "== $ECO: the database before"
(cd $ECO_BASE && sha256sum --check --strict) < $files/base.sha256
python3 $files/terms.py $ECO_BASE/6_final.v > $build/reports/${ECO}_terms.txt 2>&1 &
terms=$!

echo "== $ECO: connections"
ECO_CONNECTED=$build/5_1_fix_connect.odb ECO_NETS=$build/${ECO}_nets.txt $openroad flow/eco2/connect.tcl

# the windowed router routes the listed nets alone and holds every other wire in place
echo "== $ECO: route"
ECO_ROUTE_IN=$build/5_1_fix_connect.odb ECO_ROUTE_NETS=$build/${ECO}_nets.txt ECO_ROUTE_OUT=$build/5_fix.odb \
    ECO_ROUTE_THREADS=4 $openroad flow/eco2/route.tcl

wait $terms || { tail -n 5 $build/reports/${ECO}_terms.txt; echo "$ECO: the terms of the patch do not hold on $ECO_BASE/6_final.v" >&2; exit 1; }
tail -n 1 $build/reports/${ECO}_terms.txt

# extraction writes the final database and GDS first, then each mode is timed on the extracted wires
echo "== $ECO: final database, GDS and extraction"
FINISH_INPUT=$build/5_fix.odb $openroad flow/scripts/finish.tcl
status=0
for mode in func shift; do
    echo "== $ECO: timing, $mode"
    ECO_CHECK_MODE=$mode $openroad flow/eco2/check.tcl || status=1
done
[ $status -eq 0 ] || { echo "$ECO: timing misses" >&2; exit 1; }

klayout -zz -r flow/eco2/picture.py -rd gds=$build/6_final.gds -rd defin=$build/6_final.def -rd takenlist=$files/taken.txt \
    -rd netlist=$build/${ECO}_nets.txt -rd picture=$build/reports/${ECO}_picture.png
