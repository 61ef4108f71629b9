# a failed run has aborted in the global router's teardown while the session closed after the error (exit
# code 134), so the script runs under catch and ends the session itself once the message is written
if {![info exists eco_route_script]} {
  set eco_route_script [info script]
  if {[catch {source $eco_route_script} message]} {
    puts stderr "Error: $message"
    flush stderr
    exit 1
  }
  exit 0
}
source $::env(FLOW_SETTINGS)
source flow/scripts/eco_place.tcl
set input $::env(ECO_ROUTE_IN)
set output $::env(ECO_ROUTE_OUT)
set reports [file dirname $output]
file mkdir $reports
set threads 6
if {[info exists ::env(ECO_ROUTE_THREADS)]} {
  set threads $::env(ECO_ROUTE_THREADS)
}
set started [clock seconds]
set log {}
proc note {line} {
  lappend ::log $line
  puts $line
}

# nets to route
set names {}
set file [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && $line ni $names} {
    lappend names $line
  }
}
close $file
if {[llength $names] == 0} {
  error "no net named in $::env(ECO_ROUTE_NETS)"
}

# the window is routed in the session's database, and the full database is a second copy in memory
# that takes the routed nets' wires. Both come from one file, so layer, via and pin ids agree between them.
read_db $input
set_thread_count $threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set full [odb::dbDatabase_create]
odb::read_db $full $input
set full_block [[$full getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "$name is not a signal net of $input"
  }
  lappend nets $net
}

# the wires of the nets to route go, in both copies
set destroyed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    odb::dbWire_destroy [[$full_block findNet [$net getName]] getWire]
    incr destroyed
  }
}
if {$destroyed} {
  note "$destroyed of the listed nets still had wires, destroyed"
}

proc box_of {items} {
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach box $items {
    set x1 [expr {min($x1, [lindex $box 0])}]
    set y1 [expr {min($y1, [lindex $box 1])}]
    set x2 [expr {max($x2, [lindex $box 2])}]
    set y2 [expr {max($y2, [lindex $box 3])}]
  }
  list [expr {int($x1)}] [expr {int($y1)}] [expr {int($x2)}] [expr {int($y2)}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# cells outside the box, or on no tile of the window if tiles are given, leave the window's database
proc crop {box {tiles {}}} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set bbox [$inst getBBox]
    set cell [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set inside [overlaps $cell $box]
    if {$inside && [dict size $tiles]} {
      set inside 0
      lassign $cell x1 y1 x2 y2
      for {set i [expr {$x1 / $::tile}]} {$i <= ($x2 - 1) / $::tile && !$inside} {incr i} {
        for {set j [expr {$y1 / $::tile}]} {$j <= ($y2 - 1) / $::tile} {incr j} {
          if {[dict exists $tiles $i,$j]} {
            set inside 1
            break
          }
        }
      }
    }
    if {!$inside} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

# first cut of the window, around the pins of every net to route with room for detours
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set room [expr {10 * $dbu}]
set pins {}
foreach net $nets {
  lappend pins {*}[pin_boxes $net]
}
lassign [box_of $pins] x1 y1 x2 y2
set step [expr {2 * [lindex [[$block getGCellGrid] getGridX] 1]}]
set hull [list [expr {max(($x1 - $room) / $step * $step, [lindex $die_box 0])}] [expr {max(($y1 - $room) / $step * $step, [lindex $die_box 1])}] [expr {min(($x2 + $room) / $step * $step + $step, [lindex $die_box 2])}] [expr {min(($y2 + $room) / $step * $step + $step, [lindex $die_box 3])}]]
set crop_start [clock milliseconds]

# nets whose pins lie well away from the first cut have no wire in it and leave, as do supply shapes and ports
# outside it. The die shrinks to the first cut, so that pin access and every router pass see only the window.
set reach [expr {10 * $dbu}]
set near [list [expr {[lindex $hull 0] - $reach}] [expr {[lindex $hull 1] - $reach}] [expr {[lindex $hull 2] + $reach}] [expr {[lindex $hull 3] + $reach}]]
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $near]} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
    continue
  }
  # a net without pins can have wires anywhere and stays
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    continue
  }
  set box [$net getTermBBox]
  if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $near]} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $hull]} {
    odb::dbBTerm_destroy $bterm
  }
}
set removed [crop $hull]
$block setDieArea [odb::new_Rect {*}$hull]
note [format "window, first cut: (%.3f %.3f) to (%.3f %.3f) um, %d cells and %d nets left out" {*}[lmap value $hull {expr {double($value) / $dbu}}] $removed $dropped]

# global route in the first cut, every net alike so that the nets held in place count as usage
# the old guides go first, because the detailed router routes every net that has guides
foreach net [$block getNets] {
  $net clearGuides
}
set_routing_layers -signal $place(route_min_layer)-$place(route_max_layer) -clock $place(clock_min_layer)-$place(route_max_layer)
set_global_routing_layer_adjustment $place(route_min_layer)-$place(route_max_layer) $place(layer_adjustment)
set global_start [clock seconds]
global_route -allow_congestion -congestion_report_file $reports/eco_route_congestion.rpt
set grid [$block getGCellGrid]
note "global route: [expr {[clock seconds] - $global_start}] s, gcell grid from [lindex [$grid getGridX] 0] [lindex [$grid getGridY] 0], [llength [$grid getGridX]] x [llength [$grid getGridY]]"

set guides [dict create]
foreach net [$block getNets] {
  set list {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend list [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  if {[llength $list]} {
    dict set guides [$net getName] $list
  }
}

# second cut of the window, to tiles along the guides and pins of the nets to route. What lies outside the
# tiles is covered by obstructions on every routing layer, so that no wire can go where cells were left out.
set tile $step
set margin [expr {3 * $dbu}]
set tiles [dict create]
proc mark {box} {
  lassign $box x1 y1 x2 y2
  for {set i [expr {($x1 - $::margin) / $::tile}]} {$i <= ($x2 + $::margin) / $::tile} {incr i} {
    for {set j [expr {($y1 - $::margin) / $::tile}]} {$j <= ($y2 + $::margin) / $::tile} {incr j} {
      dict set ::tiles $i,$j 1
    }
  }
}
foreach net $nets {
  foreach box [pin_boxes $net] {
    mark $box
  }
  if {[dict exists $guides [$net getName]]} {
    foreach guide [dict get $guides [$net getName]] {
      mark [lrange $guide 2 5]
    }
  }
}
set i_low 1e9
set j_low 1e9
set i_high -1
set j_high -1
foreach key [dict keys $tiles] {
  lassign [split $key ,] i j
  set i_low [expr {min($i_low, $i)}]
  set j_low [expr {min($j_low, $j)}]
  set i_high [expr {max($i_high, $i)}]
  set j_high [expr {max($j_high, $j)}]
}
set removed [crop $hull $tiles]

# nets, supply shapes and ports away from the tiles leave too, so that the router's passes over the
# obstructed part of the die find nothing to set up
proc touches {box} {
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $::tile - 1}]} {$i <= $x2 / $::tile + 1} {incr i} {
    for {set j [expr {$y1 / $::tile - 1}]} {$j <= $y2 / $::tile + 1} {incr j} {
      if {[dict exists $::tiles $i,$j]} {
        return 1
      }
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![touches [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
    continue
  }
  set whole [$full_block findNet [$net getName]]
  if {[llength [$whole getITerms]] + [llength [$whole getBTerms]] == 0} {
    continue
  }
  set box [$whole getTermBBox]
  if {![touches [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]]} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {![touches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    odb::dbBTerm_destroy $bterm
  }
}
set obstructions 0
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $place(route_max_layer)] getRoutingLevel]} {
    lappend routing_layers $layer
  }
}
lassign [lmap value $hull {expr {$value / $tile}}] hull_i_low hull_j_low hull_i_high hull_j_high
for {set j $hull_j_low} {$j <= $hull_j_high} {incr j} {
  set run_start ""
  for {set i $hull_i_low} {$i <= $hull_i_high + 1} {incr i} {
    set open [expr {$i > $hull_i_high || [dict exists $tiles $i,$j]}]
    if {!$open && $run_start eq ""} {
      set run_start $i
    } elseif {$open && $run_start ne ""} {
      set x1 [expr {max($run_start * $tile, [lindex $hull 0])}]
      set y1 [expr {max($j * $tile, [lindex $hull 1])}]
      set x2 [expr {min($i * $tile, [lindex $hull 2])}]
      set y2 [expr {min(($j + 1) * $tile, [lindex $hull 3])}]
      if {$x1 < $x2 && $y1 < $y2} {
        foreach layer $routing_layers {
          odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        }
        incr obstructions
      }
      set run_start ""
    }
  }
}
set insts [llength [$block getInsts]]
note [format "window, second cut: %d tiles of %.2f um, %d cells in the window (%d more left out), %d nets left in all, %d obstructions a layer" [dict size $tiles] [expr {double($tile) / $dbu}] $insts $removed [llength [$block getNets]] $obstructions]
note "window: [expr {([clock milliseconds] - $crop_start) / 1000}] s"

# only the nets to route keep guides
foreach net [$block getNets] {
  $net clearGuides
}
proc restore_guides {net} {
  foreach guide [dict get $::guides [$net getName]] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via_layer] [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}
foreach net $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {![dict exists $guides [$net getName]]} {
      error "global route gave [$net getName] no guide"
    }
    restore_guides $net
  }
}

# the wires of nets held in place become obstructions, which the router takes as fixed shapes. It then reports
# neither the area obstructions over them nor the pin stubs left where cells were taken out. Special wiring
# would do the same, but the router's reader crashes on special wiring made in the database.
# Each obstruction is a shape of its own to the router, so a net's boxes are merged by layer and cut into strips
# along the layer's direction. Overlapping boxes would show it corners that the metal does not have, and its
# end-of-line keep-out rule trips on them. Release 1.1's ECO was routed with each wire and via box alone and
# without the patch metal (ECO_ROUTE_HELD=boxes), and keeps that so that its database rebuilds the same.
set held_metal [expr {[info exists ::env(ECO_ROUTE_HELD)] ? $::env(ECO_ROUTE_HELD) : "merged"}]
if {$held_metal ni {merged boxes}} {
  error "ECO_ROUTE_HELD must be merged or boxes"
}

proc hold_box {net layer x1 y1 x2 y2} {
  odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2
  for {set i [expr {$x1 / $::tile}]} {$i <= ($x2 - 1) / $::tile} {incr i} {
    for {set j [expr {$y1 / $::tile}]} {$j <= ($y2 - 1) / $::tile} {incr j} {
      if {[dict exists $::tiles $i,$j]} {
        dict lappend ::held_shapes [$layer getName],$i,$j [list $x1 $y1 $x2 $y2 [$net getName]]
      }
    }
  }
}

proc hold {net} {
  set shapes [lindex [eco_wire_shapes [$net getWire]] 0]
  odb::dbWire_destroy [$net getWire]
  if {$::held_metal eq "boxes"} {
    foreach shape $shapes {
      lassign $shape name x1 y1 x2 y2 tag
      if {$tag ne "patch"} {
        hold_box $net [$::tech findLayer $name] $x1 $y1 $x2 $y2
      }
    }
    return
  }
  set layers [dict create]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    dict lappend layers $layer [list $x1 $y1 $x2 $y2]
  }
  dict for {name boxes} $layers {
    set layer [$::tech findLayer $name]
    # the set is cut into horizontal strips, so a vertical layer goes in with x and y swapped
    set turn [expr {[$layer getDirection] eq "VERTICAL"}]
    set merged ""
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set set [expr {$turn ? [odb::newSetFromRect $y1 $x1 $y2 $x2] : [odb::newSetFromRect $x1 $y1 $x2 $y2]}]
      set merged [expr {$merged eq "" ? $set : [odb::orSet $merged $set]}]
    }
    foreach rect [odb::getRectangles $merged] {
      if {$turn} {
        hold_box $net $layer [$rect yMin] [$rect xMin] [$rect yMax] [$rect xMax]
      } else {
        hold_box $net $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
}
set held_shapes [dict create]
set hold_start [clock milliseconds]
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ni $nets && [$net getWire] ne "NULL"} {
    hold $net
    incr held
  }
}
note "nets held in place as obstructions: $held, [expr {([clock milliseconds] - $hold_start) / 1000}] s"

# count and nets of the markers in a router report
proc markers {report} {
  if {![file exists $report]} {
    error "no DRC report $report"
  }
  set text [exec cat $report]
  set marked {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
    set name [string map {\\ {}} $name]
    if {$name ni $marked} {
      lappend marked $name
    }
  }
  list [llength [regexp -all -inline -line {^\s*violation type} $text]] $marked
}

# one detailed route of the window, whose pin access time and each pass's markers and time go to the summary
set calls {}
proc route_window {report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter $::route(end_iteration) -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "detailed route: $message"
  }
  if {[regexp -line {^.*(DRT-0206|DRT-1231).*$} $text line]} {
    error "detailed route: $line"
  }
  set phase ""
  set record {}
  foreach line [split $text \n] {
    if {[regexp {Complete pin access} $line]} {
      set phase "pin access"
    } elseif {[regexp {Start (\d+)\S* .*iteration} $line match pass]} {
      set phase "pass $pass"
    } elseif {[regexp {Number of violations = (\d+)} $line match count]} {
      append phase ", $count markers"
    } elseif {$phase ne "" && [regexp {DRT-0267\] cpu time = \S+, elapsed time = (\d+):(\d+):(\d+)} $line match hours minutes seconds]} {
      lappend record "$phase, [expr {3600 * [scan $hours %d] + 60 * [scan $minutes %d] + [scan $seconds %d]}] s"
      set phase ""
    }
  }
  lappend ::calls $record
  return [markers $report]
}

# detailed route of the window
set route_start [clock seconds]
lassign [route_window $reports/eco_route_drc.rpt] violations marked
note "detailed route: [expr {[clock seconds] - $route_start}] s, $violations markers ([join [lindex $calls end] {; }])"

# a marker against a net held in place would need that net routed again, which the window cannot do because
# its wire is an obstruction here. Such a run fails.
set again {}
set routed [concat $nets $again]

# markers that the router left in the window's database, and markers of an earlier route in the input that
# name no routed net and so stay in the routed database
proc stored_markers {block report} {
  set found {}
  foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "DRC"} {
      continue
    }
    $category writeTR $report
    set text [exec cat $report]
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      set names {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
        lappend names [string map {\\ {}} $name]
      }
      lappend found [list [string trim [lindex [split $entry \n] 0]] $names]
    }
  }
  return $found
}
if {"DRC" ni [lmap category [$block getMarkerCategories] {$category getName}]} {
  error "the router stored no DRC markers in the window's database"
}
set left [llength [stored_markers $block $reports/eco_route_stored_markers.rpt]]
set earlier {}
foreach marker [stored_markers $full_block $reports/eco_route_input_markers.rpt] {
  lassign $marker type sources
  set routed_source 0
  foreach name $sources {
    if {$name in $names} {
      set routed_source 1
    }
  }
  if {!$routed_source} {
    lappend earlier "$type ([join $sources {, }])"
  }
}
note "markers: $left left by the router in the window, [llength $earlier] of an earlier route in the input on nets not routed here"

proc root {i} {
  while {$::group($i) != $i} {
    set i $::group($i)
  }
  return $i
}

# pins of a net that its wire does not reach. Wire shapes and pin shapes that touch on one layer join, as do
# the boxes of one via and the shapes of one pin.
proc open_pins {net wire} {
  set shapes [lindex [eco_wire_shapes $wire] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin:[$bterm getName]]
      }
    }
  }
  array unset ::group
  set count [llength $shapes]
  set tags [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set ::group($i) $i
    set tag [lindex $shapes $i 5]
    if {$tag ne ""} {
      if {[dict exists $tags $tag]} {
        set ::group([root $i]) [root [dict get $tags $tag]]
      } else {
        dict set tags $tag $i
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other u1 v1 u2 v2
      if {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        set ::group([root $i]) [root $j]
      }
    }
  }
  set open {}
  set first ""
  dict for {tag index} $tags {
    if {[string match via:* $tag]} {
      continue
    }
    if {$first eq ""} {
      set first [root $index]
    } elseif {[root $index] != $first} {
      lappend open [string range $tag 4 end]
    }
  }
  return $open
}

# opens
set opens {}
foreach net $routed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend opens "[$net getName] (no wire)"
    continue
  }
  set open [open_pins $net [$net getWire]]
  if {[llength $open]} {
    lappend opens "[$net getName] ([join $open {, }])"
  }
}
note "open nets: [llength $opens] [join $opens {; }]"

# the router does not judge a pin of a routed net against a held wire, both being fixed, so a held wire lying
# on such a pin is looked for here, in every tile that the pin covers
set shorted {}
foreach net $routed {
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      for {set i [expr {[$rect xMin] / $tile}]} {$i <= ([$rect xMax] - 1) / $tile} {incr i} {
        for {set j [expr {[$rect yMin] / $tile}]} {$j <= ([$rect yMax] - 1) / $tile} {incr j} {
          if {![dict exists $held_shapes [$layer getName],$i,$j]} {
            continue
          }
          foreach shape [dict get $held_shapes [$layer getName],$i,$j] {
            if {[overlaps $pin $shape]} {
              lappend shorted "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] and [lindex $shape 4]"
            }
          }
        }
      }
    }
  }
}
set shorted [lsort -unique $shorted]
note "pins of routed nets under held wires: [llength $shorted] [join $shorted {; }]"

# every routed shape lies on the window's tiles, where the cells and wires around it are present
set outside {}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [lindex [eco_wire_shapes [$net getWire]] 0] {
    lassign $shape layer x1 y1 x2 y2
    for {set i [expr {$x1 / $tile}]} {$i <= ($x2 - 1) / $tile} {incr i} {
      for {set j [expr {$y1 / $tile}]} {$j <= ($y2 - 1) / $tile} {incr j} {
        if {![dict exists $tiles $i,$j] && [$net getName] ni $outside} {
          lappend outside [$net getName]
        }
      }
    }
  }
}
note "nets routed outside the window's tiles: [llength $outside] $outside"

# vias that the router made, then the routed nets' wires and guides, into the full database
set full_tech [$full getTech]
foreach via [$block getVias] {
  if {[$full_block findVia [$via getName]] ne "NULL"} {
    continue
  }
  set copy [odb::dbVia_create $full_block [$via getName]]
  if {[$via hasParams]} {
    $copy setViaParams [$via getViaParams]
  } else {
    foreach box [$via getBoxes] {
      odb::dbBox_create $copy [$full_tech findLayer [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
set mismatched {}
foreach net $routed {
  set target [$full_block findNet [$net getName]]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  $target clearGuides
  if {[dict exists $guides [$net getName]]} {
    foreach guide [dict get $guides [$net getName]] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $target [$full_tech findLayer $layer] [$full_tech findLayer $via_layer] [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set wire [odb::dbWire_create $target]
  $wire append [$net getWire]
  if {[lindex [eco_wire_shapes $wire] 1] ne [lindex [eco_wire_shapes [$net getWire]] 1]} {
    lappend mismatched [$net getName]
  }
}

# summary
set summary [open $reports/eco_route_summary.txt w]
puts $summary "input: $input"
puts $summary "nets routed: [llength $nets]"
puts $summary "nets routed again to clear markers: [llength $again] [lmap net $again {$net getName}]"
foreach line $log {
  puts $summary $line
}
set index 0
foreach record $calls {
  incr index
  puts $summary "detailed route call $index:"
  foreach phase $record {
    puts $summary "  $phase"
  }
}
if {[llength $mismatched]} {
  puts $summary "wires that differ after the copy: [llength $mismatched] $mismatched"
}
puts $summary "time: [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/eco_route_summary.txt]

# a marker or an open fails the run, and no database is written
set faults {}
if {$violations > 0} {
  lappend faults "$violations router markers ($reports/eco_route_drc.rpt)"
}
if {$left > 0} {
  lappend faults "$left markers stored by the router"
}
if {[llength $earlier]} {
  lappend faults "[llength $earlier] markers in the input: [join [lrange $earlier 0 9] {; }]"
}
if {[llength $opens]} {
  lappend faults "[llength $opens] open nets"
}
if {[llength $shorted]} {
  lappend faults "[llength $shorted] pins shorted to held wires"
}
if {[llength $outside]} {
  lappend faults "[llength $outside] nets routed outside the window's tiles"
}
if {[llength $mismatched]} {
  lappend faults "[llength $mismatched] wires differ after the copy"
}
if {[llength $faults]} {
  error "eco route failed: [join $faults {, }]"
}

# markers of an earlier route left now name only routed nets, so they are out of date
foreach category [$full_block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    foreach type [$category getMarkerCategories] {
      foreach marker [$type getMarkers] {
        odb::dbMarker_destroy $marker
      }
    }
  }
}
odb::write_db $full $output
