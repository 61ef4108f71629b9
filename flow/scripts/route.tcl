set input $::env(BUILD_DIR)/4_cts.odb
source flow/scripts/open.tcl
set_thread_count $route(threads)
set block [ord::get_db_block]
set reports $build/reports

# clock rule
# double spacing on the clock layers only. Double width on any layer, and any rule on M2 and M3 at the
# flip-flops' clock pins, left thousands of rectangle-only and spacing violations that the router cleared slowly.
set layers $place(clock_min_layer):$place(route_max_layer)
create_ndr -name clock_double -spacing [list $layers *$route(ndr_scale)]
assign_ndr -ndr clock_double -all_clocks

# global route
# without -allow_congestion the router stops on overflow, so no detailed route starts from a congested plan
set_routing_layers -signal $place(route_min_layer)-$place(route_max_layer) -clock $place(clock_min_layer)-$place(route_max_layer)
set_global_routing_layer_adjustment $place(route_min_layer)-$place(route_max_layer) $place(layer_adjustment)
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# constraints against the global routes
# the clocks stay ideal until here, and the port budgets are read once the routes' parasitics are estimated
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_flow_constraints

# repair against the global routes
# placement estimates read the row unit's adder paths about 150 ps faster than the routes do, and the
# extracted wires read slews, loads and hold slacks worse than these estimates, so each repair keeps a margin
global_route -start_incremental
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin)
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
run_hooks route before_hold
repair_timing -hold -hold_margin $route(hold_margin)
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $kit(dont_use)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

# timing and design rules at global route
estimate_parasitics -global_routing
set setup_slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold_slack [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set summary [open $reports/route_summary.txt w]
puts $summary [format "global route: setup wns %.1f ps (slow), hold wns %.1f ps, %d slew and %d capacitance misses" $setup_slack $hold_slack $slew_misses $cap_misses]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -digits 1 > $reports/route_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 > $reports/route_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
# the tree stage's estimates miss a leaf wire that goes round a macro, and these read it (closure-1's tree: 119.6 ps at
# u_lane1.md7[7]/CLK, one of 19 flop clock pins over 60 ps; the tree with leaves on one side of the macros: 39.2 ps)
check_clock_pin_slew
if {$setup_slack < $route(setup_floor) || $hold_slack < 0 || $slew_misses > 0 || $cap_misses > 0} {
  error [format "global route is not ready for detailed routing: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $setup_slack $hold_slack $slew_misses $cap_misses]
}

# detailed route
# the pass limit keeps a run that stops converging from taking the session; markers left stand in the report
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
if {![file exists $reports/route_drc.rpt]} {
  error "detailed route wrote no $reports/route_drc.rpt"
}
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]]
# saved before fill, so a failure after it does not cost the detailed route
write_db $build/5_2_droute.odb
set antennas [check_antennas -report_file $reports/route_antenna.txt]
if {![string is integer -strict $antennas]} {
  error "check_antennas gave no count"
}

# fill
filler_placement $route(fill)
global_connect
check_placement -verbose
check_supplies

write_db $build/5_route.odb

set summary [open $reports/route_summary.txt a]
puts $summary "detailed route: $violations violations, $antennas antenna nets"
close $summary
puts [exec cat $reports/route_summary.txt]
# markers and antenna nets left here do not stop the flow: the sign-off command's drc and antenna checks
# on the final GDS are the gate, and a miss there stands in signoff/pending with its figure
if {$violations > 0 || $antennas > 0} {
  puts "warning: routing is not clean: $violations violations, $antennas antenna nets"
}
