set input $::env(BUILD_DIR)/1_synth.v
source flow/scripts/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# scan flip-flops
# every flop but the synchronizers becomes a scan flop; its scan input loops back to its own output until the chains are stitched after placement
set scan_en [[$block findBTerm scan_en] getNet]
set scan_count 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  if {[regexp {stage[12]_q$} [$inst getName]]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $floorplan(scan_flop)x${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  incr scan_count
}
puts "scan flops: $scan_count"
check_constraints

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $kit(site)]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {round($floorplan(core_width) / $site_width) * $site_width}]
set height [expr {round($floorplan(core_height) / $row_height) * $row_height}]
if {abs($width - $floorplan(core_width)) > 1e-3 || abs($height - $floorplan(core_height)) > 1e-3} {
  error "core $floorplan(core_width) x $floorplan(core_height) um is off the site grid"
}
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
set margin $floorplan(core_margin)
initialize_floorplan -site $kit(site) -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $kit(platform)/openRoad/make_tracks.tcl

# macros
# columns from west to east: input logic, emission and transition memories, lanes 0 and 1, previous-row memories, lanes 3 and 2, memories again, score output
proc memory {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $unit.* [$inst getName]]} {
      return $inst
    }
  }
  error "no memory in $unit"
}

proc size_of {unit} {
  set master [[memory $unit] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# place_macro puts the pins on the routing tracks, which can push a memory past the core edge by a few nanometres:
# step it back inside by whole track pitches of its pin layer
proc place_memory {unit x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [memory $unit]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set layer [[[ord::get_db] getTech] findLayer M4]
  set box [$inst getBBox]
  set dx [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
  set dy [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
  if {$dx != 0 || $dy != 0} {
    set pitch_x [$layer getPitchX]
    set pitch_y [$layer getPitchY]
    set dx [expr {$dx == 0 ? 0 : ($dx > 0 ? 1 : -1) * int(ceil(abs($dx) / double($pitch_x))) * $pitch_x}]
    set dy [expr {$dy == 0 ? 0 : ($dy > 0 ? 1 : -1) * int(ceil(abs($dy) / double($pitch_y))) * $pitch_y}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    $inst setPlacementStatus $status
    puts "$unit moved by [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] um into the core"
  }
}

# release 1.0's arrangement (specification, Floorplan): each memory column an emission macro flush with the north edge over
# a transition macro flush with the south edge, pins facing the lanes, and the previous-row macros stacked on the centre
# line. A settings file may name a script that replaces this procedure and place_ports (floorplan(arrangement)).
proc place_memories {} {
  global floorplan margin width height
  lassign [size_of u_emit0] emit_width emit_height
  lassign [size_of u_trans0] trans_width trans_height
  set west_edge [expr {$margin + $floorplan(west_column) + $floorplan(macro_halo)}]
  set east_edge [expr {$margin + $width - $floorplan(east_column) - $floorplan(macro_halo)}]
  place_memory u_emit0 $west_edge [expr {$margin + $height - $emit_height}] MY
  place_memory u_trans0 $west_edge $margin MY
  place_memory u_emit1 [expr {$east_edge - $emit_width}] [expr {$margin + $height - $emit_height}] R0
  place_memory u_trans1 [expr {$east_edge - $trans_width}] $margin R0
  place_previous_row
}

# the previous-row macros stacked on the centre line, pins facing west past a hold-buffer strip
proc place_previous_row {} {
  global floorplan margin width height
  lassign [size_of u_prev_m] prev_width prev_height
  set prev_x [expr {$margin + ($width - $floorplan(pin_strip) - $prev_width - $floorplan(macro_halo)) / 2 + $floorplan(pin_strip)}]
  set prev_y [expr {$margin + ($height + 3 * $prev_height) / 2}]
  foreach unit {u_prev_m u_prev_i u_prev_d} {
    set prev_y [expr {$prev_y - $prev_height}]
    place_memory $unit $prev_x $prev_y R0
  }
}

# pins: each on the edge of its interface, the APB's between the south memories' pin strips, then placed by the tool
proc place_ports {} {
  global floorplan margin width
  set block [ord::get_db_block]
  set west {}
  set east {}
  set south {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
      core_clk - core_rst_n - s_axis_* - scan_en - scan_in* {lappend west $name}
      m_axis_* - scan_out* {lappend east $name}
      pclk - presetn - s_apb_* {lappend south $name}
      default {error "pin $name has no edge"}
    }
  }
  lassign [size_of u_trans0] trans_width
  set west_edge [expr {$margin + $floorplan(west_column) + $floorplan(macro_halo)}]
  set east_edge [expr {$margin + $width - $floorplan(east_column) - $floorplan(macro_halo)}]
  set south_from [expr {$west_edge + $trans_width + $floorplan(pin_strip)}]
  set south_to [expr {$east_edge - $trans_width - $floorplan(pin_strip)}]
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:*
  set_io_pin_constraint -pin_names $south -region bottom:$south_from-$south_to
  place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical)
}

run_hooks floorplan arrangement
place_memories
check_macros

# monitor keep-out
set keepout_x [expr {$margin + $floorplan(keepout_from_west) * $width}]
set keepout_y [expr {$margin + $height / 2}]
set half [expr {$floorplan(keepout_size) / 2}]
set keepout [list [ord::microns_to_dbu [expr {$keepout_x - $half}]] [ord::microns_to_dbu [expr {$keepout_y - $half}]] \
  [ord::microns_to_dbu [expr {$keepout_x + $half}]] [ord::microns_to_dbu [expr {$keepout_y + $half}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer $floorplan(keepout_layers) {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

# rows stop at the keep-out
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right || [$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  odb::dbRow_destroy $row
  set left_sites [expr {($keepout_left - [$box xMin]) / $step}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $step
  }
  set right_start [expr {[$box xMin] + (($keepout_right - [$box xMin] + $step - 1) / $step) * $step}]
  set right_sites [expr {([$box xMax] - $right_start) / $step}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_start [$box yMin] $orient HORIZONTAL $right_sites $step
  }
}

# pins
place_ports
run_hooks floorplan after_pins

# taps
tapcell -distance $floorplan(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap) \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

write_db $build/2_1_floorplan.odb
