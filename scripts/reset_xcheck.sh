#!/usr/bin/env bash
# four-state reset check of the control outputs: scripts/reset_xcheck.sh [NETLIST]
#
# Icarus 13 cannot elaborate the RTL (an enum assigned from a conditional in
# fwd_unpack needs a cast, and a select into the packed stage array of fwd_seq
# aborts elaboration), so the check runs on the synthesized netlist with models
# written from the slow Liberty files. Gate models are pessimistic about X,
# which suits this check.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "reset_xcheck: FAIL: $*" >&2
    exit 1
}

netlist=${1:-build/flow/1_synth.v}
work=${CHECK_WORK:-build/xcheck}
bench=tests/xcheck/fwd_engine_xcheck.sv
library=$FLOW_HOME/platforms/asap7/lib/NLDM

for tool in yosys iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" $bench tb/macros/fakeram7_256x256.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv; do
    [ -s "$file" ] || fail "$file missing or empty"
done
mkdir -p $work

# cell models
libraries=$(ls $library/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_2*.lib* 2> /dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 10 ] || fail "expected 10 Liberty files under $library"
commands=$(for file in $libraries; do echo "read_liberty -ignore_miss_func $file;"; done)
yosys -q -p "$commands write_verilog -noattr $work/cells.v" > $work/cells.log 2>&1 \
    || fail "yosys could not write the cell models, see $work/cells.log"

# physical cells of a placed netlist
for cell in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w+' "$netlist" | sort -u); do
    echo "module $cell; endmodule"
done > $work/physical.v

# Liberty gives the clock gates no function, so they are modelled here, at each threshold voltage in the netlist
for cell in $(grep -oE '^\s*ICG\w+' "$netlist" | sort -u); do
    cat << END
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
END
done > $work/clock_gates.v

# compile and run
start=$SECONDS
iverilog -g2012 -o $work/xcheck.vvp -s fwd_engine_xcheck $bench "$netlist" $work/cells.v $work/physical.v $work/clock_gates.v tb/macros/*.sv \
    > $work/compile.log 2>&1 || { tail -n 20 $work/compile.log; fail "compile error, see $work/compile.log"; }
timeout 900 vvp -n $work/xcheck.vvp > $work/sim.log 2>&1
status=$?
cat $work/sim.log
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -qx "XCHECK PASS" $work/sim.log || fail "unknown control output after reset in $netlist"
echo "reset_xcheck: PASS on $netlist in $((SECONDS - start)) s"
