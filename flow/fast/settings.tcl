source flow/lp/settings.tcl

# the 900 MHz speed grade (specification, Speed grade): revision 1.1 with release 1.2's settings in release 1.0's
# outline, core_clk at 1.111 ns

# synth
set synth(abc_period) 1111

# eco
# paths under 10 ps at SS take SLVT twins on the extracted wires, as margin for the sign-off's own extraction
set eco(setup_floor) 10

# recover
# the speed grade has no setup goal above zero, so the recovery keeps 10 ps at every pin that it changes and
# ends once nothing misses
set recover(setup_guard) 10
set recover(setup_floor) 0
