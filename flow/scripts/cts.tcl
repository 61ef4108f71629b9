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
# leaf clusters are bounded, because the tool's own choice of up to 30 sinks over 50 um left flop clock pins past the slew gate
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) -repair_clock_nets -apply_ndr none

# memories onto leaves of their own
# hung straight on a register leaf, a memory's clock pins (25 fF each) and their wire slowed that leaf's
# flops past the typical clock-pin slew limit, so each memory gets a leaf buffer of its own, the tree's
# strongest, fed from the input net of the nearest register leaf's buffer and placed at its clock pins
set memories [lsort -unique [lmap iterm $memory_pins {[$iterm getInst] getName}]]
foreach name $memories {
  set macro [$block findInst $name]
  set pins [lmap iterm $memory_pins {expr {[[$iterm getInst] getName] eq $name ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  if {!$found} {
    lassign [$macro getLocation] x y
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
  set leaf [[$nearest findITerm CLK] getNet]
  set driver [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set leaf_buffer [$driver getInst]
  set parent [[lindex [lmap iterm [$leaf_buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  set label [string map {. _} $name]
  set master [[ord::get_db] findMaster [lindex $cts(buffers) end]]
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$label]
  set net [odb::dbNet_create $block clknet_memory_$label]
  $net setSigType CLOCK
  set gap [expr {round(($floorplan(macro_halo) + 1.0) * [$block getDbUnitsPerMicron])}]
  $buffer setLocation [expr {int($x) - [$master getWidth] - $gap}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], from [$parent getName] beside [$leaf getName]"
  }
}

# constraints against the built tree, read once its parasitics are estimated
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints

# repair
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

# saved ahead of the slew gate so that a failed tree can be read; make reruns the stage all the same
write_db $build/4_cts.odb
check_clock_pin_slew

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
