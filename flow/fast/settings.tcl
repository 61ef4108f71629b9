source flow/lp/settings.tcl

# the 900 MHz speed grade (specification, Speed grade): revision 1.1 with release 1.2's settings in release 1.0's
# outline, core_clk at 1.111 ns

# synth
set synth(abc_period) 1111
