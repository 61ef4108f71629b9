set input $::env(BUILD_DIR)/3_place.odb
source flow/scripts/open.tcl
set_thread_count $cts(threads)
set block [ord::get_db_block]

# memories off the tree
# the tree builder would put the memories on a macro tree of their own, clocked well ahead of the flops,
# so their clock pins leave the net now and join the leaf of the nearest ungated flop once the tree is built
set core_net [[$block findBTerm core_clk] getNet]
set memory_pins {}
set free_flops {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend memory_pins $iterm
  } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend free_flops $inst
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}

# clock trees
set_wire_rc -clock -layer $cts(clock_layer)
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable -repair_clock_nets -apply_ndr none

# memories onto register leaves
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best ""
  foreach flop $free_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  $iterm connect [[$nearest findITerm CLK] getNet]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[[$nearest findITerm CLK] getNet] getName]"
}

# constraints against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
set_max_delay 6000 -from [get_ports scan_en]

# repair
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)

# hold buffers stay off SLVT, which gains nothing there and is counted against the leakage budget
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin $cts(hold_margin)
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $kit(dont_use)

detailed_placement
global_connect
check_placement -verbose
check_macros
check_constraints
check_supplies

# threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "cells %d, slvt %d (%.1f%%)" $cells $slvt [expr {100 * $slvt_share}]]
if {$slvt_share > $cts(slvt_limit)} {
  error [format "slvt share %.3f over %.2f" $slvt_share $cts(slvt_limit)]
}

write_db $build/4_cts.odb

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $build/reports
set summary $reports/cts_summary.txt
report_design_area > $summary
exec echo [format "cells %d, slvt %d (%.1f%%)" $cells $slvt [expr {100 * $slvt_share}]] >> $summary
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  exec echo [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $corner {*}$figures] >> $summary
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 > $reports/cts_hold_$corner.txt
}
report_clock_skew -digits 1 >> $summary
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# register arrivals against each clock's mean, which the port budgets count from
foreach clock {core_clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set low 0.0
    set high 0.0
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set offset [expr {[dict get $corners $corner] - $mean}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    exec echo [format "%s %s: mean latency %.1f ps, registers %.1f to %+.1f ps from it" $clock $corner [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}]] >> $summary
  }
}
puts [exec cat $summary]
