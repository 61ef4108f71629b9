# ECO on the routed database: timing misses left after detailed routing are repaired by swapping a cell
# for its twin of the other threshold voltage (LVT and SLVT), whose outline and pins are the same, so no
# wire moves and the routing stays as it is. A hold miss takes slower cells on its path, a setup miss faster
# ones; a swap is made only where the other check keeps its guard at that cell's output pin.
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/5_route.odb
source flow/scripts/open.tcl
set_thread_count $eco(threads)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# timing on parasitics extracted from the routed wires in a session of its own (extract.tcl): extraction
# drops the router's patch metal from the database in memory, and this session writes the database
source flow/scripts/names.tcl
rename_clashing_nets
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}

proc worst {side} {
  expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] $side], [sta::worst_slack_scene [sta::find_scene fast] $side])}
}

# the twin of a master at the other threshold voltage, only if its outline and every pin shape are the same
proc shapes {master} {
  set result [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend result [$mterm getName] [lsort $boxes]
  }
  return $result
}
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

# data-path cells of the worst path to each missing endpoint, the launching flip-flop or latch aside
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    if {[regexp $::eco(sequential) [get_name [$inst cell]]]} {
      continue
    }
    lappend cells [get_full_name $inst] [get_full_name $pin]
  }
  return $cells
}

set before [format "before: setup wns %.1f ps, hold wns %.1f ps, slvt %.1f%%" [worst max] [worst min] [expr {100.0 * $slvt / $cells}]]
puts $before
set swapped 0
foreach {side other suffix guard} [list min max L $eco(setup_guard) max min SL $eco(hold_guard)] {
  for {set pass 1} {$pass <= $eco(passes)} {incr pass} {
    if {[worst $side] >= 0} {
      break
    }
    set paths [find_timing_paths -path_delay $side -group_path_count $eco(paths) -endpoint_path_count 1 -slack_max 0]
    # names are taken from every path first: a swap makes the timer drop the paths it found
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
      if {1e12 * [get_property [get_pins $pin] slack_$other] < $guard} {
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      incr slvt [expr {$suffix eq "SL" ? 1 : -1}]
      incr count
    }
    incr swapped $count
    puts [format "%s pass %d: %d swaps, setup wns %.1f ps, hold wns %.1f ps" $side $pass $count [worst max] [worst min]]
    if {$count == 0} {
      break
    }
  }
}
set after [format "after %d swaps: setup wns %.1f ps, hold wns %.1f ps, slvt %.1f%%" $swapped [worst max] [worst min] [expr {100.0 * $slvt / $cells}]]
puts $after

# the wires are untouched, so the routing of the route stage holds; nothing else changes
write_db $build/5_eco.odb
set summary [open $reports/eco_summary.txt w]
puts $summary $before
puts $summary $after
close $summary
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 > $reports/eco_hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -digits 1 > $reports/eco_setup_slow.txt
