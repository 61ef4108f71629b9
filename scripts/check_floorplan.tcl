# usage: openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DB naming the database (default build/flow/3_place.odb)
# and CHECK_GLOBAL=1 for a global placement, whose cells are not yet legal; FLOW_SETTINGS names the build's settings
# and CHECK_OUTLINE=dense holds it to the dense derivative's outline
if {![info exists ::env(FLOW_SETTINGS)]} {
  set ::env(FLOW_SETTINGS) flow/settings.tcl
}
source $::env(FLOW_SETTINGS)
set frozen_core {227.394 162.540}
set utilization_window {0.50 0.66}
set die_area_limit 37807.6
set keepout_size 15.0
set keepout_from_west 0.4
set keepout_layers {M1 M2 M3 M4}
set top_signal_layer M7
set supply_layer M9
set scan_chains 8
set target_aspect 1.4
set aspect_window {1.35 1.45}
set transition_corners 0
if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "dense"} {
  set frozen_core {197.046 140.130}
  set utilization_window {0.65 0.75}
  set die_area_limit 28350.0
  set aspect_window {1.2 1.6}
  set transition_corners 1
}
set slvt_limit 0.28
set failures {}
set passed 0
set skipped {}
set global [expr {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL) eq "1"}]

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
  } else {
    lappend ::failures $message
  }
}

proc level {layer} {
  return [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# the clock port behind a register's clock pin, through the tree's buffers and gates
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# what a chain net reaches: scan inputs and scan outputs, through any buffers that repair put on it. The lockup
# latch is found by its name, since repair can resize it (DLLx2 in release 1.2)
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $::floorplan(scan_flop)* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match scan_lockup_* [$inst getName]] && [string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc check {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  read_db $path
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$path holds no design"
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set width [microns [$core dx]]
  set height [microns [$core dy]]
  expect {$width > 0 && $height > 0} "core has no area"

  # settings
  lassign $::frozen_core frozen_width frozen_height
  expect {abs($width - $frozen_width) < 1e-3 && abs($height - $frozen_height) < 1e-3} [format "core %.3f x %.3f um, not the outline fixed at RTL freeze, %.3f x %.3f um" $width $height $frozen_width $frozen_height]
  expect {$::floorplan(keepout_size) == $::keepout_size && $::floorplan(keepout_from_west) == $::keepout_from_west} "settings: keep-out differs from the floorplan"
  expect {$::floorplan(keepout_layers) eq $::keepout_layers} "settings: keep-out layers $::floorplan(keepout_layers)"
  expect {[level $::place(route_max_layer)] <= [level $::top_signal_layer]} "settings: signals routed up to $::place(route_max_layer)"
  expect {$::pdn(supply_layer) eq $::supply_layer} "settings: supply pins on $::pdn(supply_layer)"
  expect {$::floorplan(scan_chains) == $::scan_chains} "settings: $::floorplan(scan_chains) scan chains"

  # outline
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  expect {$die_area <= $::die_area_limit} [format "die area %.1f um2 over %.1f um2" $die_area $::die_area_limit]
  set aspect [expr {$width / $height}]
  lassign $::aspect_window low high
  expect {$aspect >= $low && $aspect <= $high} [format "core aspect %.3f outside %.2f to %.2f" $aspect $low $high]

  # utilization and threshold voltage mix
  # filler and decap cells are left out, so that the routed design reads like the placed one
  set area 0.0
  set cells 0
  set placed 0
  set slvt 0
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
      incr cells
      if {![string match TAPCELL* [$master getName]]} {
        incr logic
      }
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
      if {[$inst isPlaced] && ![string match TAPCELL* [$master getName]]} {
        incr placed
      }
    }
  }
  set utilization [expr {$area / ($width * $height)}]
  lassign $::utilization_window low high
  expect {$utilization >= $low && $utilization <= $high} [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
  set slvt_share [expr {$logic ? double($slvt) / $logic : 1.0}]
  expect {$slvt_share <= $::slvt_limit} [format "slvt share %.3f over %.2f" $slvt_share $::slvt_limit]
  puts [format "core %.3f x %.3f um (aspect %.3f), utilization %.3f, %d cells, %d placed, slvt %.1f%%" $width $height $aspect $utilization $cells $placed [expr {100 * $slvt_share}]]

  # keep-out
  set x [expr {[microns [$core xMin]] + $::keepout_from_west * $width}]
  set y [expr {[microns [$core yMin]] + $height / 2}]
  set half [expr {$::keepout_size / 2}]
  set want [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {ord::microns_to_dbu $value}]
  set near {[expr {abs([$box xMin] - [lindex $want 0]) <= 1 && abs([$box yMin] - [lindex $want 1]) <= 1 && abs([$box xMax] - [lindex $want 2]) <= 1 && abs([$box yMax] - [lindex $want 3]) <= 1}]}
  set blockages 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[subst $near] && ![$blockage isSoft]} {
      incr blockages
    }
  }
  expect {$blockages == 1} "keep-out: no hard placement blockage of $::keepout_size um at [format %.2f,%.2f $x $y]"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[subst $near]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  expect {[lsort $layers] eq [lsort $::keepout_layers]} "keep-out: routing obstructions on {$layers}, not {$::keepout_layers}"
  set inside 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $want 0] && [$box xMin] < [lindex $want 2] && [$box yMax] > [lindex $want 1] && [$box yMin] < [lindex $want 3]} {
      incr inside
    }
  }
  if {$::global} {
    lappend ::skipped "no instance inside the keep-out ($inside overlap it before legalization), because the database is a global placement"
  } else {
    expect {$inside == 0} "keep-out: $inside instances inside"
  }

  # pins
  set sides 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
      core_clk - core_rst_n - s_axis_* - scan_en - scan_in* {set side west}
      m_axis_* - scan_out* {set side east}
      pclk - presetn - s_apb_* {set side south}
      default {set side none}
    }
    set pins [$bterm getBPins]
    expect {[llength $pins] == 1} "pin $name has [llength $pins] shapes"
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set edges {}
        if {[$box xMin] <= [$die xMin]} {lappend edges west}
        if {[$box xMax] >= [$die xMax]} {lappend edges east}
        if {[$box yMin] <= [$die yMin]} {lappend edges south}
        if {[$box yMax] >= [$die yMax]} {lappend edges north}
        expect {$edges eq $side} "pin $name on {$edges}, not $side"
        expect {[level [[$box getTechLayer] getName]] <= [level $::top_signal_layer]} "pin $name on [[$box getTechLayer] getName]"
      }
    }
    incr sides
  }
  expect {$sides == 245} "$sides signal pins, 245 expected"

  # macros
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set memories [lindex [split [$inst getName] .] 0] $inst
    }
  }
  expect {[lsort [dict keys $memories]] eq [lsort {u_emit0 u_emit1 u_trans0 u_trans1 u_prev_m u_prev_i u_prev_d}]} "memories: [dict keys $memories]"
  dict for {unit inst} $memories {
    set box [$inst getBBox]
    expect {[$inst isFixed]} "$unit is not fixed"
    expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$unit outside the core"
    switch -glob -- $unit {
      u_emit0 - u_trans0 {set facing east}
      u_emit1 - u_trans1 - u_prev_* {set facing west}
    }
    set orient [$inst getOrient]
    set pins [expr {$orient in {R0 MX} ? "west" : ($orient in {MY R180} ? "east" : "sideways")}]
    expect {$pins eq $facing} "$unit pins face $pins ($orient), not $facing"
    if {[string match u_emit* $unit]} {
      expect {[$core yMax] - [$box yMax] < [ord::microns_to_dbu 0.05]} "$unit is not flush with the north edge"
    }
    if {[string match u_trans* $unit]} {
      expect {[$box yMin] - [$core yMin] < [ord::microns_to_dbu 0.05]} "$unit is not flush with the south edge"
    }
    if {$::transition_corners && $unit eq "u_trans0"} {
      expect {[$box xMin] - [$core xMin] < [ord::microns_to_dbu 0.05]} "$unit is not in the south-west corner"
    }
    if {$::transition_corners && $unit eq "u_trans1"} {
      expect {[$core xMax] - [$box xMax] < [ord::microns_to_dbu 0.05]} "$unit is not in the south-east corner"
    }
    dict for {other other_inst} $memories {
      if {$other eq $unit} continue
      set other_box [$other_inst getBBox]
      expect {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]} "$unit overlaps $other"
    }
  }
  if {$placed > 0 && $::global} {
    lappend ::skipped "legal placement (check_placement), because the database is a global placement"
  } elseif {$placed > 0} {
    # check_placement raises an error on any illegal cell or macro
    check_placement -verbose
    incr ::passed
  }

  # supplies
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    expect {$net ne "NULL" && [$net isSpecial]} "no special net $name"
    if {$net eq "NULL"} continue
    set bterm [$block findBTerm $name]
    expect {$bterm ne "NULL"} "no supply pin $name"
    if {$bterm eq "NULL"} continue
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    expect {[llength $layers] > 0 && [lsort -unique $layers] eq $::supply_layer} "supply pin $name on {[lsort -unique $layers]}"
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD")} {
        incr open
      } elseif {$type eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VSS")} {
        incr open
      }
    }
  }
  expect {$open == 0} "$open supply pins unconnected"
  foreach name {VDD VSS} {
    # check_power_grid raises an error on an unconnected instance or a floating part of the grid
    if {$placed > 0 && !$::global} {
      check_power_grid -net $name
    } else {
      check_power_grid -net $name -floorplanning
    }
    incr ::passed
  }
  if {$placed > 0 && $::global} {
    lappend ::skipped "cells on the rails (check_power_grid of the cells), because the database is a global placement"
  }

  # routing layers of signal wires
  set high 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {[level [[$decoder getLayer] getName]] > [level $::top_signal_layer]} {
        incr high
        break
      }
    }
  }
  expect {$high == 0} "$high signal nets routed above $::top_signal_layer"

  # scan
  set flops {}
  set plain 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # a spare flip-flop stays off the chains until a fix takes it, that is while its output drives nothing
    set output [$inst findITerm QN]
    if {[string match spare_* [$inst getName]] && $output ne "NULL" && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] == 1)} {
      incr spares
      continue
    }
    if {[string match $::floorplan(scan_flop)* $master]} {
      dict set flops [$inst getName] 0
    } elseif {[string match DFF* $master] && ![regexp {stage[12]_q$} [$inst getName]]} {
      incr plain
    }
  }
  expect {[dict size $flops] > 0} "no scan flops"
  expect {$plain == 0} "$plain flops other than synchronizers are not scan flops"
  if {$placed > 0} {
    set chains 0
    set lengths {}
    for {set index 0} {$index < $::scan_chains} {incr index} {
      set bterm [$block findBTerm "scan_in\[$index\]"]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        expect 0 "scan_in\[$index\] drives nothing"
        continue
      }
      set net [$bterm getNet]
      set length 0
      set clock ""
      set latch ""
      while 1 {
        set next [next_on_chain $net]
        if {[llength $next] != 1} {
          expect 0 "chain $index: [llength $next] successors after $length flops"
          break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
          expect {$item eq "scan_out\[$index\]"} "chain $index ends at $item"
          incr chains
          break
        }
        if {$kind eq "latch"} {
          set latch [clock_source [[$item findITerm CLK] getNet]]
          expect {$latch eq $clock} "chain $index: lockup latch [$item getName] is on $latch, not on the $clock flops ahead of it"
          set net [[$item findITerm Q] getNet]
          continue
        }
        set flop_clock [clock_source [[$item findITerm CLK] getNet]]
        if {$clock ne "" && $flop_clock ne $clock} {
          expect {$latch ne ""} "chain $index: no lockup latch from $clock to $flop_clock at [$item getName]"
        } elseif {$latch ne ""} {
          expect 0 "chain $index: lockup latch between two $clock flops at [$item getName]"
        }
        set clock $flop_clock
        set latch ""
        set name [$item getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} {
          expect 0 "chain $index passes $name twice or leaves the scan flops"
          break
        }
        dict set flops $name 1
        incr length
        set net [[$item findITerm QN] getNet]
      }
      puts "scan chain $index: $length flops"
      lappend lengths $length
    }
    if {[llength $lengths]} {
      set shortest [tcl::mathfunc::min {*}$lengths]
      set longest [tcl::mathfunc::max {*}$lengths]
      expect {$longest - $shortest <= 1} "chains are not balanced: $shortest to $longest flops"
    }
    expect {$chains == $::scan_chains} "$chains scan chains reach their outputs, $::scan_chains expected"
    set missed 0
    dict for {name on} $flops {
      incr missed [expr {!$on}]
    }
    expect {$missed == 0} "$missed scan flops on no chain"
    if {$spares} {
      puts "scan: $spares spare flip-flops off the chains"
    }
  } else {
    puts "scan: not stitched before placement"
  }
}

set path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
if {[catch {check $path} message]} {
  puts "floorplan check: $message"
  puts "floorplan check FAILED"
  exit 1
}
foreach failure $failures {
  puts "fail: $failure"
}
foreach item $skipped {
  puts "skipped: $item"
}
if {[llength $failures]} {
  puts "floorplan check FAILED: [llength $failures] failed, $passed passed, [llength $skipped] skipped"
  exit 1
}
puts "floorplan check passed: $passed items, [llength $skipped] skipped"
