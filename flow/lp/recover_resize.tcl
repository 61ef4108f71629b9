set input $::env(RECOVER_DB)
source flow/scripts/open_routed.tcl
source flow/scripts/eco_place.tcl
set_thread_count $recover(threads)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
set started [clock seconds]

# timing on the extracted wires of the ECO database, functional mode
rename_clashing_nets
read_parasitics $::env(RECOVER_SPEF)
read_flow_constraints

proc worst {scene side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}
}
proc hold_worst {} {
  expr {min([worst slow min], [worst fast min])}
}
# the violation counts crash until a report has set up the limit checks
proc electrical {{report /dev/null}} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
set setup_before [worst slow max]
set hold_before [hold_worst]
set electrical_before [electrical]
# a database already short of a guard keeps what it has
set setup_floor [expr {min($recover(setup_guard), $setup_before)}]
set hold_floor [expr {min($recover(hold_guard), $hold_before)}]
set before [format "before: setup wns %.1f ps (slow), hold wns %.1f ps, %d slew, capacitance and fanout misses" $setup_before $hold_before $electrical_before]
puts $before

# cells that stay: clock network, registers and latches, macros, taps, fill and decap
proc held {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore] || [eco_is_fill $master] || [string match TAPCELL* $name] || [regexp $::eco(sequential) $name] || [$inst isDoNotTouch]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# smaller or slower masters of each family, LVT only
proc barred {name} {
  foreach pattern $::kit(dont_use) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc ports {master} {
  lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}
set family [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(.+)x[0-9]+(p[0-9]+)?f?_ASAP7_75t_L$} $name match stem] && ![barred $name] && [llength [get_lib_cells -quiet */$name]]} {
      dict lappend family $stem $master
    }
  }
}
proc area {master} {
  expr {[$master getWidth] * [$master getHeight]}
}
# masters that may take a cell's place, smallest first: smaller LVT ones, and the LVT twin of an SLVT cell
proc options {master} {
  set name [$master getName]
  if {![regexp {^(.+)x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(L|SL)$} $name match stem size vt] || ![dict exists $::family $stem]} {
    return {}
  }
  set found {}
  foreach other [dict get $::family $stem] {
    if {[ports $other] ne [ports $master]} {
      continue
    }
    if {[area $other] < [area $master] || ($vt eq "SL" && [shapes $other] eq [shapes $master])} {
      lappend found [list [area $other] $other]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# a trial change stands if every output keeps the setup guard and its hold, and the drivers of the inputs,
# which now see less load, keep their hold
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}
proc drivers {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $pins
}
proc holds {cell outputs drivers hold_before} {
  foreach pin $outputs {
    if {[pin_slack $pin max] < $::recover(setup_guard)} {
      return 0
    }
  }
  foreach pin [concat $outputs $drivers] {
    if {[pin_slack $pin min] < min($::recover(hold_guard), [dict get $hold_before $pin])} {
      return 0
    }
  }
  return 1
}

# candidates: cells with another master to take and setup slack to spare at every output
set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[held $inst]} {
    continue
  }
  set masters [options [$inst getMaster]]
  if {[llength $masters] == 0} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set spare 1e9
  foreach pin $outputs {
    set spare [expr {min($spare, [pin_slack $pin max])}]
  }
  if {[llength $outputs] == 0 || $spare < $recover(setup_guard)} {
    continue
  }
  set saved [expr {[area [$inst getMaster]] - [area [lindex $masters 0]]}]
  lappend candidates [list $saved $spare $cell $inst $masters]
}
puts "candidates: [llength $candidates]"

proc lib_cell {name} {
  lindex [get_lib_cells */$name] 0
}
proc trial_state {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set drivers [drivers $cell]
  set hold_before [dict create]
  foreach pin [concat $outputs $drivers] {
    dict set hold_before $pin [pin_slack $pin min]
  }
  list $outputs $drivers $hold_before
}
set changes [dict create]
set trial_start [clock seconds]

# outline changes in one square window, the one of most saving, since the window's router takes one window
# a call and fails on a window of most of the die. A cell counts only if the pins of all its nets lie in a
# square of the window's size, and it goes to the window of their centre.
set dbu [$block getDbUnitsPerMicron]
set side [expr {round($recover(window) * $dbu)}]
set windows [dict create]
foreach candidate $candidates {
  lassign $candidate saved spare cell inst masters
  if {$saved <= 0} {
    continue
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set box [$net getTermBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  if {$x2 - $x1 > $side || $y2 - $y1 > $side} {
    continue
  }
  set key [expr {($x1 + $x2) / 2 / $side}],[expr {($y1 + $y2) / 2 / $side}]
  dict lappend windows $key $candidate
}
set window {}
set best 0
dict for {key members} $windows {
  set total 0
  foreach candidate $members {
    incr total [lindex $candidate 0]
  }
  if {$total > $best} {
    set best $total
    set window $key
  }
}
set outline_candidates [expr {$window eq "" ? {} : [dict get $windows $window]}]
if {$window ne ""} {
  lassign [split $window ,] i j
  puts [format "outline window: (%.1f %.1f) to (%.1f %.1f) um, %d candidates" [expr {$i * $recover(window)}] [expr {$j * $recover(window)}] [expr {($i + 1) * $recover(window)}] [expr {($j + 1) * $recover(window)}] [llength $outline_candidates]]
}

# largest saving first, one cell at a time, and the smallest master that holds
set resized 0
set trials 0
foreach candidate [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $outline_candidates]] {
  lassign $candidate saved spare cell inst masters
  if {$resized >= $recover(resize_limit)} {
    break
  }
  set old [$inst getMaster]
  lassign [trial_state $cell] outputs drivers hold_before
  foreach master $masters {
    if {[area $master] >= [area $old]} {
      break
    }
    incr trials
    replace_cell $cell [lib_cell [$master getName]]
    if {[holds $cell $outputs $drivers $hold_before]} {
      dict set changes [$inst getName] [list [$old getName] [$master getName] $cell]
      incr resized
      break
    }
    replace_cell $cell [lib_cell [$old getName]]
  }
}
puts [format "outline: %d resized in %d trials, %d s; setup wns %.1f ps, hold wns %.1f ps" $resized $trials [expr {[clock seconds] - $trial_start}] [worst slow max] [hold_worst]]

# threshold voltage swaps, all at once on cells with slack well to spare; the check below takes back the
# swaps on paths that end short of the guard, since a swap at a time takes a timing update each
set swapped 0
foreach candidate $candidates {
  lassign $candidate saved spare cell inst masters
  if {$spare < $recover(swap_slack) || [dict exists $changes [$inst getName]]} {
    continue
  }
  set old [$inst getMaster]
  foreach master $masters {
    if {[area $master] == [area $old]} {
      replace_cell $cell [lib_cell [$master getName]]
      dict set changes [$inst getName] [list [$old getName] [$master getName] $cell]
      incr swapped
      break
    }
  }
}
puts [format "swaps: %d, %d s; setup wns %.1f ps, hold wns %.1f ps" $swapped [expr {[clock seconds] - $trial_start}] [worst slow max] [hold_worst]]

# the whole design against the guards
# a change on a path that falls short, or on a net that misses a limit, goes back
proc revert {name} {
  if {![dict exists $::changes $name]} {
    return 0
  }
  lassign [dict get $::changes $name] from to cell
  replace_cell $cell [lib_cell $from]
  dict unset ::changes $name
  return 1
}
# changed cells are collected by name before any goes back, since a change makes the timer drop the paths it
# found. Each search frees the paths of the one before, so its paths are read at once.
for {set pass 1} {1} {incr pass} {
  set short 0
  set names {}
  if {[worst slow max] < $setup_floor} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$setup_floor - 0.01}]] {
      lappend names {*}[dict keys [changed_around [[$path_end path] pins] $changes]]
      incr short
    }
  }
  if {[hold_worst] < $hold_floor} {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$hold_floor - 0.01}]] {
      lappend names {*}[dict keys [changed_around [[$path_end path] pins] $changes]]
      incr short
    }
  }
  set limits {}
  if {[electrical $reports/recover_resize_electrical.txt] > $electrical_before} {
    foreach {match name} [regexp -all -inline -line {^(\S+)\s.*\(VIOLATED\)\s*$} [exec cat $reports/recover_resize_electrical.txt]] {
      lappend limits {*}[get_pins -quiet $name]
    }
  }
  if {$short + [llength $limits] == 0} {
    break
  }
  if {$pass > 10} {
    error "$short paths and [llength $limits] pins still short of the guards after [expr {$pass - 1}] passes of taking changes back"
  }
  lappend names {*}[dict keys [changed_around $limits $changes]]
  set count 0
  foreach name [lsort -unique $names] {
    incr count [revert $name]
  }
  puts [format "check pass %d: %d paths and %d pins short, %d changes taken back; setup wns %.1f ps, hold wns %.1f ps" $pass $short [llength $limits] $count [worst slow max] [hold_worst]]
  if {$count == 0} {
    error "$short paths and [llength $limits] pins short of the guards, and none has a changed cell"
  }
}
set after [format "after: setup wns %.1f ps (slow), hold wns %.1f ps, %d slew, capacitance and fanout misses" [worst slow max] [hold_worst] [electrical]]
puts $after

# changed cells by kind
set outline {}
set counts [dict create]
set area_saved 0
set list [open $build/recover_cells.txt w]
dict for {name change} $changes {
  lassign $change from to
  set old [$db findMaster $from]
  set new [$db findMaster $to]
  dict incr counts "$from -> $to"
  set area_saved [expr {$area_saved + [area $old] - [area $new]}]
  if {[shapes $old] ne [shapes $new]} {
    lappend outline [$block findInst $name]
  }
  puts $list "$name $from $to [[$block findInst $name] getLocation]"
}
close $list

# cells of a new outline go back to their place, or the nearest free one whose pins no wire covers, and
# their nets lose their wires
set targets [dict create]
foreach inst $outline {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  dict set targets [$inst getName] [list [expr {double($x + [$master getWidth] / 2) / $dbu}] [expr {double($y + [$master getHeight] / 2) / $dbu}]]
  $inst setPlacementStatus NONE
}
set moved 0
if {[llength $outline]} {
  eco_place $outline $targets
}
foreach inst $outline {
  lassign [dict get $targets [$inst getName]] x y
  if {abs([lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2 - round($x * $dbu)) + abs([lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] / 2 - round($y * $dbu)) > 1} {
    incr moved
  }
}
set routed [refill_and_unroute $outline $build/recover_nets.txt]
write_db $build/5_1_recover_place.odb

set summary [open $reports/recover_resize.txt w]
puts $summary $before
puts $summary $after
puts $summary [format "cells changed: %d, of which %d with a new outline (%d moved off their place) and %d threshold voltage swaps" [dict size $changes] [llength $outline] $moved [expr {[dict size $changes] - [llength $outline]}]]
puts $summary [format "cell area saved: %.3f um2" [expr {double($area_saved) / $dbu / $dbu}]]
puts $summary "nets to route: [llength $routed]"
foreach entry [lsort -integer -decreasing -index 1 [lmap key [dict keys $counts] {list $key [dict get $counts $key]}]] {
  puts $summary [format "%6d  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $summary "stage: [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/recover_resize.txt]
