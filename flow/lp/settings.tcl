source flow/settings.tcl

# synth
set synth(coarse_options) {-nofsm}

# place
set place(before_global) flow/lp/place_supplies_off.tcl
set place(after_global) flow/lp/place_supplies_on.tcl
