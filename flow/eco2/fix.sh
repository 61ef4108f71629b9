#!/usr/bin/env bash
# ECO 2 on release 1.5's final database in ECO_BASE, built in BUILD_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

build=$BUILD_DIR
openroad="openroad -no_init -no_splash -exit"
mkdir -p $build/reports

# the fix is made on release 1.5 as released, whose netlist the terms of the patch are proved on
echo "== eco2: release 1.5's database"
(cd $ECO_BASE && sha256sum --check --strict) < flow/eco2/base.sha256
python3 flow/eco2/terms.py $ECO_BASE/6_final.v > $build/reports/eco2_terms.txt 2>&1 &
terms=$!

echo "== eco2: connections"
ECO_CONNECTED=$build/5_1_fix_connect.odb ECO_NETS=$build/eco2_nets.txt $openroad flow/eco2/connect.tcl

# the windowed router routes the listed nets alone and holds every other wire in place
echo "== eco2: route"
ECO_ROUTE_IN=$build/5_1_fix_connect.odb ECO_ROUTE_NETS=$build/eco2_nets.txt ECO_ROUTE_OUT=$build/5_fix.odb \
    ECO_ROUTE_THREADS=4 $openroad flow/eco2/route.tcl

wait $terms || { tail -n 5 $build/reports/eco2_terms.txt; echo "eco2: the terms of the patch do not hold on $ECO_BASE/6_final.v" >&2; exit 1; }
tail -n 1 $build/reports/eco2_terms.txt

# extraction writes the final database and GDS first, then each mode is timed on the extracted wires
echo "== eco2: final database, GDS and extraction"
FINISH_INPUT=$build/5_fix.odb $openroad flow/scripts/finish.tcl
status=0
for mode in func shift; do
    echo "== eco2: timing, $mode"
    ECO_CHECK_MODE=$mode $openroad flow/eco2/check.tcl || status=1
done
[ $status -eq 0 ] || { echo "eco2: timing misses" >&2; exit 1; }

klayout -zz -r flow/eco2/picture.py -rd gds=$build/6_final.gds -rd defin=$build/6_final.def -rd takenlist=flow/eco2/taken.txt \
    -rd netlist=$build/eco2_nets.txt -rd picture=$build/reports/eco2_picture.png
