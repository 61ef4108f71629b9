# the ECO database (ECO, eco2 by default) on its own extracted wires in one mode (ECO_CHECK_MODE), both corners, as
# the sign-off times it
set ::clock_tree_built 1
set ::constraints_later 1
set input $::env(BUILD_DIR)/6_final.odb
source flow/scripts/open.tcl
set_thread_count $eco2(threads)
set mode $::env(ECO_CHECK_MODE)
set eco_name [expr {[info exists ::env(ECO)] ? $::env(ECO) : "eco2"}]
set reports $build/reports

foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
read_constraints $constraints/$mode.sdc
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
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 > $reports/${eco_name}_${mode}_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 > $reports/${eco_name}_${mode}_hold_$corner.txt
}

# the worst paths through each taken spare
set file [open flow/$eco_name/taken.txt]
set taken {}
foreach line [split [read $file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend taken $line
  }
}
close $file
set spare_report [open $reports/${eco_name}_${mode}_spares.txt w]
foreach name $taken {
  set cell [get_cells $name]
  foreach {corner side} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -through $cell -sort_by_slack] 0]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$path eq ""} {
      puts $spare_report [format "%-20s %s %s: no path" $name $corner $check]
      continue
    }
    puts $spare_report [format "%-20s %s %s: slack %.1f ps, to %s" $name $corner $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $spare_report
puts [exec cat $reports/${eco_name}_${mode}_spares.txt]
report_checks -path_delay max -scenes slow -through [get_cells $taken] -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${eco_name}_${mode}_setup_slow_spares.txt
report_checks -path_delay min -scenes fast -through [get_cells $taken] -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${eco_name}_${mode}_hold_fast_spares.txt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_name}_${mode}_electrical.txt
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
