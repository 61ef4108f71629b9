source flow/spare/settings.tcl

# release 1.6 (specification, ECO 2): revision 1.2 on release 1.5's final database by a change of metal alone

# kit
set kit(threads) 4

# finish
set finish(threads) 4

# eco2
set eco2(threads) 4
