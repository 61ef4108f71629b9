source flow/lp/settings.tcl

# floorplan
# the dense derivative's outline and arrangement (specification, Dense derivative): 28,345.0 um2 of die at an aspect
# of 1.40, release 1.0's ports moved as blocks along their edges
set floorplan(core_width) 197.046
set floorplan(core_height) 140.130
set floorplan(arrangement) {flow/dense/floorplan_ports.tcl flow/dense/floorplan_arrangement.tcl}

# pdn
# M8 and M9 straps as dense as 2.0 um straps allow, because each of the die's six VSS bumps carries twice the
# current of release 1.0's (specification, Dense derivative)
set pdn(mesh_spacing) 1.0
set pdn(mesh_pitch) 6.0

# eco
# the recovery stage's 10 ps floor and 5 ps for its changes: the first routed build read +7.0 ps on the extracted
# wires, on u_row's carry multiplier with 60.7 ps of clock skew against it, where the global route had read +21.7 ps
set eco(setup_floor) 15
