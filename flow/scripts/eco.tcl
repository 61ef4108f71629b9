set input $::env(BUILD_DIR)/5_route.odb
source flow/scripts/open_routed.tcl
set_thread_count $eco(threads)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
set started [clock seconds]

# timing on parasitics extracted from the routed wires in a session of its own (extract.tcl): extraction
# drops the router's patch metal from the database in memory, and this session writes the database
rename_clashing_nets
read_parasitics $build/5_route.spef
read_flow_constraints

proc worst {side} {
  expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] $side], [sta::worst_slack_scene [sta::find_scene fast] $side])}
}

# the twin of a master at the other threshold voltage, only if its outline and every pin shape are the same
proc twin {master suffix} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $name "_ASAP7_75t_$suffix" other] || $other eq $name} {
    return ""
  }
  set twin [$::db findMaster $other]
  if {$twin eq "NULL" || [shapes $twin] ne [shapes $master]} {
    return ""
  }
  return $other
}

proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_SPACER" && ![string match TAPCELL* [$master getName]]} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  list $cells $slvt
}
lassign [slvt_count] cells slvt

# data-path cells of the worst path to each missing endpoint. A path's pins run from its endpoint back to the
# clock source, so the walk ends at the launching flip-flop, latch or macro: the pins behind it are the clock
# network's, and a cell there clocks other paths too, for which its swap would be unjudged (the first dense build's
# swaps took six clock-network cells, core_clk's root buffer among them)
proc path_cells {path_end} {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    if {[regexp $::eco(sequential) [get_name [$inst cell]]] || [[$::block findInst [get_full_name $inst]] isBlock]} {
      break
    }
    if {[$pin is_driver]} {
      lappend cells [get_full_name $inst] $pin
    }
  }
  return $cells
}

# threshold voltage swaps
# a twin has the same outline and pins, so no wire moves. A hold miss takes slower cells on its path, a setup
# miss faster ones, and a swap is made only where the other check keeps its guard at the cell's output.
set before [format "before: setup wns %.1f ps, hold wns %.1f ps, slvt %.1f%%" [worst max] [worst min] [expr {100.0 * $slvt / $cells}]]
puts $before
set swapped 0
foreach {side other suffix guard floor} [list min max L $eco(setup_guard) 0 max min SL $eco(hold_guard) $eco(setup_floor)] {
  for {set pass 1} {$pass <= $eco(passes)} {incr pass} {
    if {[worst $side] >= $floor} {
      break
    }
    set paths [find_timing_paths -path_delay $side -group_path_count $eco(paths) -endpoint_path_count 1 -slack_max $floor]
    # cells are taken from every path first: a swap makes the timer drop the paths it found
    set candidates [dict create]
    foreach path $paths {
      foreach {name pin} [path_cells $path] {
        dict set candidates $name $pin
      }
    }
    set count 0
    dict for {name pin} $candidates {
      set inst [$block findInst $name]
      set new [twin [$inst getMaster] $suffix]
      if {$new eq ""} {
        continue
      }
      if {$suffix eq "SL" && $slvt + 1 > $cts(slvt_limit) * $cells} {
        continue
      }
      if {[get_property $pin slack_$other] < $guard} {
        continue
      }
      puts "swap $name [[$inst getMaster] getName] $new"
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      incr slvt [expr {$suffix eq "SL" ? 1 : -1}]
      incr count
    }
    incr swapped $count
    # the timer's worst slack reads the swapped cells' nets wrongly until the parasitics are read again (-956.5 ps
    # against +43.1 ps by its own path report, on the first dense build), and a twin has the same pins
    if {$count > 0} {
      read_parasitics $build/5_route.spef
    }
    puts [format "%s pass %d: %d swaps, setup wns %.1f ps, hold wns %.1f ps" $side $pass $count [worst max] [worst min]]
    if {$count == 0} {
      break
    }
  }
}
set after_swaps [format "after %d swaps: setup wns %.1f ps, hold wns %.1f ps" $swapped [worst max] [worst min]]
puts $after_swaps

proc write_reports {} {
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 > $::reports/eco_hold_fast.txt
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -digits 1 > $::reports/eco_setup_slow.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/eco_electrical.txt
}

# a detailed route of this block takes more than an hour however few nets change, so cells change only
# where a miss is left after the swaps
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
if {[worst max] >= 0 && [worst min] >= $eco(hold_trigger) && $slew_misses == 0 && $cap_misses == 0} {
  write_db $build/5_eco.odb
  set summary [open $reports/eco_summary.txt w]
  puts $summary $before
  puts $summary $after_swaps
  puts $summary "no miss left after the swaps: no cell added or resized, the routing stays as routed"
  puts $summary "stage: [expr {([clock seconds] - $started) / 60}] min"
  close $summary
  puts [exec cat $reports/eco_summary.txt]
  write_reports
  exit
}
puts [format "after the swaps: setup wns %.1f ps, hold wns %.1f ps, %d slew and %d capacitance misses: cells change" [worst max] [worst min] $slew_misses $cap_misses]

# cells and pins as routed
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]

# repair on the extracted parasitics
# new and resized nets have no parasitics until the finish stage extracts again, so their wires count as zero here
set_routing_layers -signal $place(route_min_layer)-$place(route_max_layer) -clock $place(clock_min_layer)-$place(route_max_layer)
set_global_routing_layer_adjustment $place(route_min_layer)-$place(route_max_layer) $place(layer_adjustment)
global_route -start_incremental
repair_design
if {[worst max] < 0} {
  repair_timing -setup -setup_margin 0
}

# hold buffers stay off SLVT, as in the clock tree stage
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
run_hooks eco before_hold
repair_timing -hold -hold_margin $eco(hold_guard)

# repair_timing can leave endpoints short of the margin (RSZ-0064): each gets a buffer in front of its pin,
# where the setup slack there pays for the buffer's delay
set inserted 0
for {set round 1} {$round <= $eco(buffer_rounds)} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count $eco(paths) -endpoint_path_count 1 -slack_max [expr {$eco(hold_guard) - 0.05}]] {
    lappend short [$path pin]
  }
  set count 0
  foreach pin $short {
    if {[get_property $pin slack_max] < $eco(setup_guard)} {
      puts "no hold buffer at [get_full_name $pin]: setup slack below $eco(setup_guard) ps"
      continue
    }
    insert_buffer -buffer_cell $eco(hold_buffer) -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    incr count
  }
  incr inserted $count
  if {$count == 0} {
    break
  }
}
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $kit(dont_use)
set after_repair [format "after repair (%d buffers inserted by hand): setup wns %.1f ps, hold wns %.1f ps" $inserted [worst max] [worst min]]
puts $after_repair

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires
set changed [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
set new_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr moved_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
dict for {name value} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# the routed database keeps the guides of every net from the route stage, and the detailed router routes every
# net that has guides, wired or not, so only the changed nets keep theirs and every other wire stays as it is.
# The guides set aside are kept for a second pass.
set guides [dict create]
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr signal_nets
  }
  if {[llength [$net getGuides]]} {
    dict set guides [$net getName] [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]}]
    if {![dict exists $changed [$net getName]]} {
      $net clearGuides
    }
  }
}

# incremental detailed route
proc markers {report} {
  if {![file exists $report]} {
    error "detailed route wrote no $report"
  }
  set text [exec cat $report]
  set nets {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
    set name [string map {\\ {}} $name]
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  list [llength [regexp -all -inline -line {^\s*violation type} $text]] $nets
}
set routed [dict size $changed]
set route_start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $eco(end_iteration) -verbose 1
lassign [markers $reports/eco_drc.rpt] violations marked

# the router cannot move a net without guides, so a marker against wires that kept their place stays. Every net
# with a marker is routed once more from its own guides, at the cost of another pin access and first pass.
if {$violations > 0} {
  puts "$violations markers after the first pass, routing again: $marked"
  foreach net [$block getNets] {
    $net clearGuides
  }
  foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $guides $name]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [dict get $guides $name] {
      odb::dbGuide_create $net {*}$guide
    }
    if {![dict exists $changed $name]} {
      incr routed
    }
  }
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $eco(end_iteration) -verbose 1
  lassign [markers $reports/eco_drc.rpt] violations marked
}
set route_time [expr {[clock seconds] - $route_start}]

# every changed net with two pins or more has wires again
dict for {name value} $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "net $name was not routed"
  }
}

# fill
filler_placement $route(fill)
global_connect
check_placement -verbose
check_supplies

lassign [slvt_count] cells slvt
if {$slvt > $cts(slvt_limit) * $cells} {
  error [format "slvt share %.3f over %.2f" [expr {double($slvt) / $cells}] $cts(slvt_limit)]
}

write_db $build/5_eco.odb

set summary [open $reports/eco_summary.txt w]
puts $summary $before
puts $summary $after_swaps
puts $summary $after_repair
puts $summary [format "cells: %d new, %d resized or moved; slvt %.1f%%" $new_cells $moved_cells [expr {100.0 * $slvt / $cells}]]
puts $summary "detailed route: $routed of $signal_nets nets routed again, $violations violations, [expr {$route_time / 60}] min"
puts $summary "stage: [expr {([clock seconds] - $started) / 60}] min"
close $summary
puts [exec cat $reports/eco_summary.txt]
write_reports
# the database is written above so that a failed stage can be read
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
if {$violations > 0 || $slew_misses > 0 || $cap_misses > 0} {
  error "eco stage not clean: $violations router markers on $marked, $slew_misses slew and $cap_misses capacitance misses"
}
