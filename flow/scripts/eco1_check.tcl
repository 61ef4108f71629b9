set ::clock_tree_built 1
set ::constraints_later 1
set input $::env(BUILD_DIR)/6_final.odb
source flow/scripts/open.tcl
set_thread_count $eco1(threads)
set mode $::env(ECO_CHECK_MODE)
set reports $build/reports

# the ECO database on its own extracted wires, as the sign-off times it: one mode, both corners
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
read_constraints $constraints/$mode.sdc
# in shift mode the functional inputs of the scan flip-flops are unconstrained by design
if {$mode eq "func"} {
  check_constraints
}

set misses {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    set slack [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    puts [format "%s %s %s: worst slack %.1f ps" $mode $corner $check $slack]
    if {$slack < 0} {
      lappend misses [format "%s %s %.1f ps" $corner $check $slack]
    }
  }
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 > $reports/eco1_${mode}_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 > $reports/eco1_${mode}_hold_$corner.txt
}

# the worst paths through the new cells
set through {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    lappend through [$inst getName]
  }
}
if {[llength $through]} {
  report_checks -path_delay max -scenes slow -through [get_cells $through] -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco1_${mode}_setup_slow_new.txt
  report_checks -path_delay min -scenes fast -through [get_cells $through] -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco1_${mode}_hold_fast_new.txt
}

# design rules on the extracted wires
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_${mode}_electrical.txt
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
puts "$mode: $slew slew, $capacitance capacitance and $fanout fanout misses"
if {$slew + $capacitance + $fanout > 0} {
  lappend misses "$slew slew, $capacitance capacitance and $fanout fanout misses"
}

if {[llength $misses]} {
  error "ECO database misses in $mode mode: [join $misses {; }]"
}
puts "$mode: no miss"
