source flow/settings.tcl

# synth
set synth(coarse_options) {-nofsm}

# place
set place(before_global) flow/lp/place_supplies_off.tcl
set place(after_global) flow/lp/place_supplies_on.tcl

# cts
# memories hung two levels up the tree, then the chains stitched again by clock leaf, then hold repaired with the
# kit's hold cells on the margins derived in the specification (Hold margins)
set cts(memory_clock_levels) 2
set cts(after_tree) {flow/lp/cts_memory_clock.tcl flow/lp/cts_scan_leaves.tcl}
set cts(before_hold) flow/lp/cts_hold_cells.tcl
set cts(hold_margin) 9

# route
set route(before_hold) {flow/lp/route_clock_cells.tcl flow/lp/cts_hold_cells.tcl}
set route(hold_margin) 12

# eco
set eco(before_hold) flow/lp/cts_hold_cells.tcl
set eco(hold_guard) 5

# recover
set recover(threads) 6
set recover(rounds) 3
# slack kept at every pin of a changed cell, slow corner in functional mode: the 10 ps goal and 5 ps for the
# wires that the window's router lays anew
set recover(setup_guard) 15
# setup slack at SS in functional mode that the stage leaves after routing, the release's 10 ps goal: the router
# took 23 ps from one changed path of the first build
set recover(setup_floor) 10
set recover(hold_guard) 2
# cells that change outline, each of whose nets the window's router lays again, all in one square window
# (um) whose nets stay inside it; threshold voltage twins are not counted. None: the 168 cells of the first
# builds saved 7 um2, and the deck found M4 and M5 spacing misses at the wires that the window's router laid
# for them, which its own markers did not show
set recover(resize_limit) 0
set recover(window) 40
# threshold voltage swaps are made together on cells with this much setup slack, and taken back on paths that end short
set recover(swap_slack) 60
