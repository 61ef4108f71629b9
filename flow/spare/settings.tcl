source flow/fast/settings.tcl

# release 1.5 (specification, Spare cells): release 1.4's settings, with the planned groups of spare cells
# created once the clock tree is built, so that their flip-flops join a leaf of their unit's clock

# cts
# the spare stage runs after the tree stage's own leaf and scan chain scripts, on the planned places of
# flow/spare/cells.txt and the tie levels of flow/spare/ties.txt
set cts(after_tree) {flow/lp/cts_memory_clock.tcl flow/lp/cts_scan_leaves.tcl flow/spare/cts_spares.tcl}
# a spare flip-flop joins the nearest leaf of its clock on its side of the macros, within a leaf's diameter, that
# drives fewer sinks than the tree stage allows a leaf after moving sinks across a macro (cluster_size +
# leaf_sinks_moved), else the least loaded leaf there
set cts(spare_leaf_sinks) 13
# every flip-flop of the block lies within this many um (Manhattan, on its side of the macros) of a spare flip-flop on
# its clock (specification, Spare cells: the wire that a fix can add at 1.111 ns)
set cts(spare_reach) 50
