set ::clock_tree_built 1
set ::constraints_later 1
set input $::env(BUILD_DIR)/5_eco.odb
source flow/scripts/open.tcl
source flow/scripts/eco_place.tcl
set_thread_count $eco1(threads)
set block [ord::get_db_block]
set reports $build/reports

# repair on the extracted wires of the routed ECO database. No estimate is made, so the resizer judges every
# net by its extracted parasitics (it warns that none are estimated), and the new nets of a repair count as
# unloaded wires until the next round extracts them.
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
read_flow_constraints

# only the nets and cells of the patch may change
set touched [dict create]
set eco_cells {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} {
    continue
  }
  lappend eco_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
# database flags, since timing commands read the escaped names of the database as patterns
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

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
filler_placement $route(fill)
global_connect
check_placement -verbose

set routed {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $routed} {
      lappend routed [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
set file [open $build/eco1_nets.txt w]
puts $file [join [lsort $routed] \n]
close $file
foreach object $held {
  $object setDoNotTouch 0
}
write_db $build/5_1_eco_place.odb
