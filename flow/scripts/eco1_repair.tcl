set input $::env(BUILD_DIR)/5_eco.odb
source flow/scripts/open_routed.tcl
source flow/scripts/eco_place.tcl
set_thread_count $eco1(threads)
set block [ord::get_db_block]
set reports $build/reports

# repair on the extracted wires of the routed ECO database. No estimate is made, so the resizer judges every
# net by its extracted parasitics (it warns that none are estimated), and the new nets of a repair count as
# unloaded wires until the next round extracts them.
read_parasitics $build/6_final.spef
read_flow_constraints

# only the nets and cells of the patch may change
set eco_cells {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    lappend eco_cells $inst
  }
}
set held [hold_all_but $eco_cells]

proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [[$inst getMaster] getName]
  }
  return $states
}
set before [cell_states]

# a fix that needs a buffer among the loads of an unchanged cell stops the resizer, and the stage with it
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
if {[catch {
  repair_design
  repair_timing -setup -setup_margin $eco1(setup_margin)
  repair_timing -hold -hold_margin $eco1(hold_margin)
} message]} {
  error "repair stopped, so the misses of the last check stay: $message"
}
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $kit(dont_use)

# new and resized cells go back to legal places, and their nets are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    $inst rename eco1_repair_[llength $changed]
    lappend changed $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "repair: [llength $changed] cells new or resized"
if {[llength $changed] == 0} {
  error "the repair changed nothing, so the misses of the last check stay"
}
foreach inst $changed {
  $inst setPlacementStatus NONE
}
set anchors [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      foreach other [$net getITerms] {
        if {[[$other getInst] getPlacementStatus] ne "NONE"} {
          dict lappend anchors [$inst getName] [[$other getInst] getLocation]
        }
      }
    }
  }
}
set targets [dict create]
dict for {name points} $anchors {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set dbu [$block getDbUnitsPerMicron]
  dict set targets $name [list [expr {double($x) / [llength $points] / $dbu}] [expr {double($y) / [llength $points] / $dbu}]]
}
set removed_fill [eco_place $changed $targets]
puts "fill and decap cells removed: [join $removed_fill {, }]"
refill_and_unroute $changed $build/eco1_nets.txt
foreach object $held {
  $object setDoNotTouch 0
}
write_db $build/5_1_eco_place.odb
