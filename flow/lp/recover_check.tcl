set input $::env(RECOVER_DB)
source flow/scripts/open_routed.tcl
set_thread_count $recover(threads)
rename_clashing_nets
set mode $::env(RECOVER_MODE)
set name $::env(RECOVER_NAME)
set reports $build/reports
set prefix $reports/recover_${name}_$mode

# one mode on the extracted wires, both corners, as the sign-off times it
read_parasitics $::env(RECOVER_SPEF)
read_constraints $constraints/$mode.sdc
if {$mode eq "func"} {
  check_constraints
}

set misses {}
set lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    set slack [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    lappend lines [format "%s %s %s: worst slack %.1f ps" $mode $corner $check $slack]
    # setup at SS in functional mode keeps the stage's floor, room for a later ECO
    set floor [expr {$mode eq "func" && $corner eq "slow" && $check eq "setup" ? $recover(setup_floor) : 0}]
    if {$slack < $floor} {
      lappend misses [format "%s %s %.1f ps, under %.1f ps" $corner $check $slack $floor]
    }
  }
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 > ${prefix}_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 > ${prefix}_hold_$corner.txt
}

# design rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
lappend lines "$mode: $slew slew, $capacitance capacitance and $fanout fanout misses"
if {$slew + $capacitance + $fanout > 0} {
  lappend misses "$slew slew, $capacitance capacitance and $fanout fanout misses"
}

# area and power, for a relative figure: slow corner, default activity
if {$mode eq "func"} {
  utl::redirectStringBegin
  report_design_area
  set area [utl::redirectStringEnd]
  set file [open ${prefix}_power.txt w]
  puts -nonewline $file $area
  close $file
  report_power -scene slow >> ${prefix}_power.txt
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_SPACER" && ![string match TAPCELL* [$master getName]]} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  lappend lines [format "slvt %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  if {$slvt > $cts(slvt_limit) * $cells} {
    lappend misses [format "slvt share %.3f over %.2f" [expr {double($slvt) / $cells}] $cts(slvt_limit)]
  }
}

set file [open ${prefix}_summary.txt w]
puts $file [join $lines \n]
if {[llength $misses]} {
  puts $file "misses: [join $misses {; }]"
}
close $file
puts [join $lines \n]
if {[llength $misses]} {
  error "$name, $mode mode: [join $misses {; }]"
}
puts "$name, $mode mode: no miss"
