set input $::env(RECOVER_DB)
source flow/scripts/open_routed.tcl
source flow/scripts/eco_place.tcl
set_thread_count $recover(threads)
set block [ord::get_db_block]
set reports $build/reports

# repair on the extracted wires of the routed database, where a slack is negative or a limit is missed.
# The resizer judges every net by its extracted parasitics, and its new nets count as unloaded wires
# until the next round extracts them.
rename_clashing_nets
read_parasitics $::env(RECOVER_SPEF)
read_flow_constraints

# only the cells that this stage changed, and their nets, may change
set file [open $build/recover_cells.txt]
set changed_cells [dict create]
# a cell changed twice keeps its first master and place as the ones to go back to
foreach line [split [read $file] \n] {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line name from to x y
  if {[dict exists $changed_cells $name]} {
    lassign [dict get $changed_cells $name] from previous x y
  }
  dict set changed_cells $name [list $from $to $x $y]
}
close $file
set changed_insts {}
foreach name [dict keys $changed_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed cell $name is not in $input"
  }
  lappend changed_insts $inst
}
set held [hold_all_but $changed_insts]

proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}
set before [cell_states]

# the stage's own changes go back first on each net that misses a limit and on each path whose slack is
# negative, or under the setup floor: a resizer repair buffers a slew miss, where the loads are held
set back [dict create]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/recover_repair_electrical.txt
foreach {match name} [regexp -all -inline -line {^(\S+)\s.*\(VIOLATED\)\s*$} [exec cat $reports/recover_repair_electrical.txt]] {
  set back [dict merge $back [changed_around [get_pins -quiet $name] $changed_cells]]
}
foreach {side floor} [list max $recover(setup_floor) min 0] {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$floor - 0.01}]] {
    set back [dict merge $back [changed_around [[$path_end path] pins] $changed_cells]]
  }
}
dict for {name instance} $back {
  set from [lindex [dict get $changed_cells $name] 0]
  if {$from eq "new"} {
    continue
  }
  puts "repair: $name back to $from"
  replace_cell $instance [lindex [get_lib_cells */$from] 0]
}

# a miss away from them goes to the resizer, which marks the nets of each cell it changes for the global
# router, and that crashes unless its incremental mode is open. No SLVT cell is added, and a fix that needs
# a change beyond the stage's own cells stops the resizer.
if {[dict size $back] == 0} {
  set_routing_layers -signal $place(route_min_layer)-$place(route_max_layer) -clock $place(clock_min_layer)-$place(route_max_layer)
  set_global_routing_layer_adjustment $place(route_min_layer)-$place(route_max_layer) $place(layer_adjustment)
  global_route -start_incremental
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  if {[catch {
    repair_design
    repair_timing -setup -setup_margin $recover(setup_floor)
    repair_timing -hold -hold_margin 0
  } message]} {
    error "repair stopped, so the misses of the last check stay: $message"
  }
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $kit(dont_use)
}

# the flags go before placement, which removes fill under the cells
foreach object $held {
  $object setDoNotTouch 0
}

# new and resized cells go back to legal places with every other cell where it is, and their nets are routed again
set changed {}
set targets [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    $inst rename recover_repair_[llength $changed]
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [$master getName]} {
    lassign [lindex [dict get $before $name] 1] x y
    if {[dict exists $back $name]} {
      lassign [dict get $changed_cells $name] from to x y
    }
    dict set targets $name [list [expr {double($x + [$master getWidth] / 2) / $dbu}] [expr {double($y + [$master getHeight] / 2) / $dbu}]]
    lappend changed $inst
  }
}
puts "repair: [llength $changed] cells new or resized"
if {[llength $changed] == 0} {
  error "the repair changed nothing, so the misses of the last check stay"
}
set lines {}
foreach inst $changed {
  set name [$inst getName]
  set from [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
  puts "repair: $name $from -> [[$inst getMaster] getName]"
  lappend lines "$name $from [[$inst getMaster] getName] [$inst getLocation]"
  $inst setPlacementStatus NONE
}
# a cell that grows back finds its old place taken by the wires of the last round more often than not,
# so the search reaches twice as far as for new cells
set removed_fill [eco_place $changed $targets 40.0]
puts "fill and decap cells removed: [llength $removed_fill]"
set routed [refill_and_unroute $changed $build/recover_nets.txt]
puts "repair: [llength $routed] nets to route"
write_db $build/5_1_recover_place.odb
set file [open $build/recover_cells.txt a]
puts $file [join $lines \n]
close $file
