set input $::env(BUILD_DIR)/2_2_pdn.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]

# global placement, as in the placement stage
set_routing_layers -signal $place(route_min_layer)-$place(route_max_layer) -clock $place(clock_min_layer)-$place(route_max_layer)
set_global_routing_layer_adjustment $place(route_min_layer)-$place(route_max_layer) $place(layer_adjustment)

# The buffer removal in the first timing-driven iteration walks the 82,336 pins of VDD and of VSS over and over, to
# count the pins on each net of a buffer and to update the delays of every net that a removed or inserted buffer
# touches, supply nets included. That took most of its 20 minutes on this netlist, so the supply pins are taken off
# their nets for global placement, which places every cell exactly as with them, and connected again after scan stitching.
foreach name {VDD VSS} {
  foreach iterm [[$block findNet $name] getITerms] {
    $iterm disconnect
  }
}
global_placement -timing_driven -density $place(density)

# scan chains, stitched by the placement stage's own code so that both stages build the same chains
set file [open flow/scripts/place.tcl]
set place_script [read $file]
close $file
if {![regexp {\n# scan chains\n(.*?)\n# ports\n} $place_script -> scan_script]} {
  error "flow/scripts/place.tcl has no scan chain section"
}
eval $scan_script

# supplies, the lockup latch's included
global_connect

# checks
# the cells are not on their rows yet, so the grid is checked as at the floorplan and the supply pins one by one
check_macros
check_constraints
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

write_db $build/3_1_gpl.odb

# timing in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
