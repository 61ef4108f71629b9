set input $::env(BUILD_DIR)/3_place.odb
source flow/scripts/open.tcl
set_thread_count $cts(threads)
set block [ord::get_db_block]

# macro outlines, abutting ones joined into one wall, in database units
proc macro_walls {} {
  set walls {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 1
  while {$joined} {
    set joined 0
    for {set i 0} {$i < [llength $walls] && !$joined} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $walls] && !$joined} {incr j} {
        lassign [lindex $walls $i] ax0 ay0 ax1 ay1
        lassign [lindex $walls $j] bx0 by0 bx1 by1
        set column [expr {$ax0 == $bx0 && $ax1 == $bx1 && ($ay1 == $by0 || $by1 == $ay0)}]
        set row [expr {$ay0 == $by0 && $ay1 == $by1 && ($ax1 == $bx0 || $bx1 == $ax0)}]
        if {$column || $row} {
          set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set walls [lreplace [lreplace $walls $j $j] $i $i $union]
          set joined 1
        }
      }
    }
  }
  return $walls
}

# whether a wall lies across the box of two points, so that any route between them must leave that box
proc across_wall {walls ax ay bx by} {
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]
  set y1 [expr {max($ay, $by)}]
  foreach wall $walls {
    lassign $wall wx0 wy0 wx1 wy1
    if {($wx0 >= $x0 && $wx1 <= $x1 && $wy0 <= $y0 && $wy1 >= $y1) || ($wy0 >= $y0 && $wy1 <= $y1 && $wx0 <= $x0 && $wx1 >= $x1)} {
      return 1
    }
  }
  return 0
}

# the centre of an instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock sinks that a macro wall separates from the buffer that drives them, as {sink_iterm leaf_net} pairs:
# a leaf wire to such a sink goes round the wall's end (closure-1: 70.7 ps at TT at u_lane1.beta3[5]/CLK,
# twice its neighbours' slew), so the tree stage moves them and fails where one is left
proc sinks_across_walls {} {
  set walls [macro_walls]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [inst_centre $driver] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [inst_centre [$iterm getInst]] sx sy
      if {[across_wall $walls $dx $dy $sx $sy]} {
        lappend found [list $iterm $net]
      }
    }
  }
  return $found
}

proc check_leaves_across_walls {} {
  set found [sinks_across_walls]
  foreach pair $found {
    lassign $pair iterm net
    puts "clock sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] lies across a macro from its leaf buffer"
  }
  if {[llength $found]} {
    error "[llength $found] clock sinks lie across a macro from their leaf buffer"
  }
  puts "no clock sink lies across a macro from its leaf buffer"
}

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

# leaves on one side of the macros
# the tree builder clusters sinks by distance alone, so a leaf could take flops on both sides of the register-file
# column, and its wire to the far side went round the column's end (closure-1: 35 such sinks, six of them over
# the typical clock-pin slew limit). Each such sink moves to the nearest leaf of the same clock whose buffer stands
# on its side, up to cts(leaf_sinks_moved) sinks a leaf; the gate after it fails where one is left.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> clock]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $clock [list $net {*}[inst_centre [$iterm getInst]]]
      }
    }
  }
}
set walls [macro_walls]
array set added {}
foreach pair [sinks_across_walls] {
  lassign $pair iterm from
  regexp {^clknet_leaf_[0-9]+_(.+)$} [$from getName] -> clock
  lassign [inst_centre [$iterm getInst]] x y
  set best ""
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net leaf_x leaf_y
    set name [$net getName]
    if {[across_wall $walls $x $y $leaf_x $leaf_y]} continue
    if {[info exists added($name)] && $added($name) >= $cts(leaf_sinks_moved)} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set to $net
    }
  }
  if {$best eq ""} {
    puts "no leaf of $clock on the side of [[$iterm getInst] getName]"
    continue
  }
  $iterm disconnect
  $iterm connect $to
  incr added([$to getName])
  puts [format "%s/%s from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$from getName] [$to getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
check_leaves_across_walls
run_hooks cts after_tree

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
run_hooks cts before_hold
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
