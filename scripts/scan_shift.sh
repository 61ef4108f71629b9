#!/usr/bin/env bash
# scan shift of every chain of a gate-level netlist: scripts/scan_shift.sh NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL: $*" >&2
    exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/scan_shift.sh NETLIST"
netlist=$1
work=${CHECK_WORK:-build/scan}
library=$FLOW_HOME/platforms/asap7/lib/NLDM

for tool in python3 yosys iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" tests/scan/scan_shift_tb.sv tests/scan/scan_chains.py; do
    [ -s "$file" ] || fail "$file missing or empty"
done
mkdir -p $work
start=$SECONDS

# cell models
libraries=$(ls $library/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_2*.lib* 2> /dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 10 ] || fail "expected 10 Liberty files under $library"
commands=$(for file in $libraries; do echo "read_liberty -ignore_miss_func $file;"; done)
yosys -q -p "$commands write_verilog -noattr $work/cells.v" > $work/cells.log 2>&1 \
    || fail "yosys could not write the cell models, see $work/cells.log"

# Liberty gives the clock gates no function, so they are modelled here
for cell in $(grep -oE '^\s*ICG\w+' "$netlist" | sort -u); do
    cat << END
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
END
done > $work/clock_gates.v

# Only the cone of scan_out is simulated, because the functional logic that the
# shifting flip-flops toggle makes a full-netlist run take many minutes. The
# D pins and the clock gates' ENA pins are left open and read as X, which
# reaches scan_out if scan_en fails to select SI or to open a gate.
# spare flip-flops stay off the chains while their output drives nothing
spares=$(python3 - "$netlist" <<'END'
import re, sys
text = open(sys.argv[1]).read()
print(sum(1 for statement in re.findall(r"\bSDFH\w+\s+spare_\w+\s*\((.*?)\);", text, re.S)
          if not re.search(r"\.QN\s*\(\s*[^\s)]", statement)))
END
) || fail "unreadable netlist $netlist"
flops=$(( $(grep -cE '^\s*SDFH\w+\s' "$netlist") - spares ))
[ "$flops" -gt 0 ] || fail "no scan flip-flops in $netlist"
[ "$spares" -eq 0 ] || echo "scan_shift: $spares spare flip-flops off the chains"
cone=$(python3 tests/scan/scan_chains.py cone "$netlist" $work/cells.v $work/chains.v) || exit 1
echo "$cone"
cone_flops=$(echo "$cone" | awk '{print $(NF - 2)}')
[ "$cone_flops" -eq "$flops" ] || fail "$((flops - cone_flops)) of $flops scan flip-flops reach no scan_out"
echo "scan_shift: $(grep -cE '^\s*DLL\w+\s' $work/chains.v) lockup latches on the chains"

# compile and shift
iverilog -g2012 -o $work/shift.vvp -s scan_shift_tb tests/scan/scan_shift_tb.sv $work/chains.v $work/cells.v \
    $work/clock_gates.v tb/macros/*.sv > $work/compile.log 2>&1 \
    || { tail -n 20 $work/compile.log; fail "compile error, see $work/compile.log"; }
rm -f $work/shift.log
timeout 1800 vvp -n $work/shift.vvp +cycles=$((flops + 320)) +log=$work/shift.log > $work/sim.log 2>&1 \
    || { tail -n 20 $work/sim.log; fail "simulation failed, see $work/sim.log"; }
python3 tests/scan/scan_chains.py check $work/shift.log "$flops" || exit 1
echo "scan_shift: PASS on $netlist in $((SECONDS - start)) s"
