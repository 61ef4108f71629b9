# usage: openroad -no_init -exit scripts/check_spares.tcl, with CHECK_DB naming a database of the spare build (default
# build/spare/6_final.odb), CHECK_OUT the report and CHECK_LIST, where given, the spare list for a later fix;
# CHECK_TREE=0 accepts a spare flip-flop on its clock's net where no tree is built; CHECK_TAKEN names the list of
# spares that a metal-only fix takes, one instance name a line, for the fix mode below.
# Holds the spare cells to their plan (specification, Spare cells): every planned spare is there, on its planned site
# and orientation, fixed, of its planned master; every input is on a tie cell of its group at the planned level and a
# spare flip-flop's clock pin on a leaf of its planned clock; no spare output and no tie net drives anything else; no
# cell outside the plan bears the spare prefix; and every flip-flop of the block lies within the reach of a group with a
# spare flip-flop on its clock, by Manhattan distance and on the same side of the macros. It fails on any miss and
# on anything that it cannot read.
# In the fix mode a listed spare is held to its place, master, fixed status and dont_touch alone, and must be off its
# plan's tie-off; a listed tie cell's net may feed cells outside its group. Every other spare is held to the whole plan,
# the reach is reported for the spare flip-flops left without failing, and the spare list holds the spares left.
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/spare/6_final.odb"}]
set out_file [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/spare/reports/spare_check.txt"}]
set tree [expr {![info exists ::env(CHECK_TREE)] || $::env(CHECK_TREE) ne "0"}]
set taken_file [expr {[info exists ::env(CHECK_TAKEN)] ? $::env(CHECK_TAKEN) : ""}]
source flow/spare/settings.tcl
foreach file [concat [list $db_file flow/spare/cells.txt flow/spare/ties.txt] [expr {$taken_file eq "" ? {} : [list $taken_file]}]] {
  if {![file exists $file]} {
    puts "check_spares: FAIL, $file is missing"
    exit 1
  }
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set lines {}
proc fail {message} {
  lappend ::failures $message
}
proc off_plan {message} {
  incr ::off
  if {!$::listed} {
    fail $message
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

if {[catch {source flow/spare/tree_procs.tcl} message]} {
  puts "check_spares: FAIL, $message"
  exit 1
}

# the clock port behind a clock pin, or nothing where the net is open or undriven
proc clock_root {net} {
  if {$net eq "NULL" || [catch {clock_source $net} port]} {
    return ""
  }
  return $port
}

# tie levels
set ties [dict create SDFHx1_ASAP7_75t_L {D 0 SI 0 SE 0}]
set file [open flow/spare/ties.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [split [string trim [lindex [split $line #] 0]]]
  foreach word [lrange $words 1 end] {
    if {![regexp {^(\w+)=([01])$} $word -> pin level]} {
      puts "check_spares: FAIL, unreadable tie level '$word' in flow/spare/ties.txt"
      exit 1
    }
    dict set ties [lindex $words 0] $pin $level
  }
}
close $file

# the plan
set plan {}
set file [open flow/spare/cells.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 9} {
    puts "check_spares: FAIL, unreadable line in flow/spare/cells.txt: $line"
    exit 1
  }
  lappend plan $line
}
close $file
if {[llength $plan] == 0} {
  puts "check_spares: FAIL, flow/spare/cells.txt plans no spare cells"
  exit 1
}
set planned [dict create]
foreach line $plan {
  dict set planned [lindex $line 0] 1
}

# spares taken by the fix
set fix [expr {$taken_file ne ""}]
set taken [dict create]
if {$fix} {
  set file [open $taken_file]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name eq ""} continue
    if {![regexp {^\w+$} $name]} {
      puts "check_spares: FAIL, unreadable line in $taken_file: $line"
      exit 1
    }
    if {[dict exists $taken $name]} {
      fail "$name is listed twice in $taken_file"
    }
    if {![dict exists $planned $name]} {
      fail "$name in $taken_file is not a planned spare"
    }
    dict set taken $name 1
  }
}

# macros, which no spare may come within the plan's clearance of
set spare_clearance 6.0
set clearance [expr {round($spare_clearance * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# each planned cell
set counts [dict create]
set spare_flops {}
foreach line $plan {
  lassign $line name master_name group unit kind clock x y orient
  dict incr counts "$group $kind"
  set listed [dict exists $taken $name]
  set off 0
  set tied 1
  set outside 0
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $master_name} {
    fail "$name is $master, planned $master_name"
  }
  lassign [$inst getLocation] ix iy
  if {$ix != round($x * $dbu) || $iy != round($y * $dbu) || [$inst getOrient] ne $orient} {
    fail [format "%s is at %.3f %.3f %s, planned %.3f %.3f %s" $name [um $ix] [um $iy] [$inst getOrient] $x $y $orient]
  }
  if {![$inst isFixed]} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {[$box xMin] < $mx1 + $clearance && $mx0 - $clearance < [$box xMax] && [$box yMin] < $my1 + $clearance && $my0 - $clearance < [$box yMax]} {
      fail "$name lies within $spare_clearance um of a macro"
    }
  }
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$box xMin] < [$blocked xMax] && [$blocked xMin] < [$box xMax] && [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax]} {
      fail "$name lies on a placement blockage"
    }
  }
  set leaf "-"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        fail "$name/[[$iterm getMTerm] getName] is on no supply"
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        if {$kind in {tiehi tielo}} {
          fail "$name drives no tie net"
        }
        continue
      }
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$kind ni {tiehi tielo}} {
        if {$others > 0} {
          off_plan "$name/$pin drives $others loads on [$net getName]"
          set tied 0
        }
        continue
      }
      # a tie net feeds spare inputs of its own group alone
      if {![$net isDoNotTouch]} {
        fail "tie net [$net getName] is not dont_touch"
      }
      if {[llength [$net getBTerms]]} {
        fail "tie net [$net getName] of $name reaches a port"
      }
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {$load_name eq $name} continue
        if {![dict exists $planned $load_name] || ![string match spare_${group}_* $load_name]} {
          set outside 1
          if {$fix} {
            off_plan "tie net [$net getName] of $name drives $load_name/[[$load getMTerm] getName], outside group $group, and $name is not listed in $taken_file"
          } else {
            fail "tie net [$net getName] of $name drives $load_name/[[$load getMTerm] getName], outside group $group"
          }
        }
      }
      continue
    }
    if {$pin eq "CLK"} {
      if {$net eq "NULL"} {
        fail "$name/CLK is on no clock"
        incr off
        continue
      }
      set root [clock_root $net]
      set wanted [expr {$clock eq "pclk" ? "pclk" : "core_clk"}]
      if {$root ne $wanted} {
        off_plan "$name/CLK is on [$net getName], whose clock is '$root', planned $wanted"
      }
      if {!$tree && ([$net getName] eq $clock || ($clock eq "core_clk_regs" && [$net getName] eq "core_clk"))} {
        set leaf $clock
        continue
      }
      if {![regexp "^clknet_(leaf_\[0-9\]+_|\[0-9_\]+__leaf_)[string map {. \\.} $clock]\$" [$net getName]]} {
        off_plan "$name/CLK is on [$net getName], not on a leaf of $clock"
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "CLK"} {
          off_plan "$name/CLK is on [$net getName], which also drives [[$load getInst] getName]/[[$load getMTerm] getName]"
          break
        }
      }
      set leaf [$net getName]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [inst_centre $inst] fx fy
        lassign [inst_centre [$driver getInst]] lx ly
        set leaf_distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
        if {$leaf_distance > round($cts(cluster_diameter) * $dbu)} {
          off_plan [format "%s is %.1f um from its leaf buffer, over a leaf's diameter of %.0f um" $name [um $leaf_distance] $cts(cluster_diameter)]
        }
      }
      continue
    }
    if {$net eq "NULL"} {
      fail "$name/$pin is open"
      incr off
      set tied 0
      continue
    }
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    if {![dict exists $ties $master_name $pin]} {
      fail "$name/$pin has no planned tie level"
      continue
    }
    set level [dict get $ties $master_name $pin]
    set tie [expr {$level ? "spare_${group}_tiehi" : "spare_${group}_tielo"}]
    if {$driver_name ne $tie || [llength [$net getBTerms]]} {
      off_plan "$name/$pin is on [$net getName], driven by '$driver_name', not on $tie"
      set tied 0
    }
  }

  # taken and listed, or neither
  if {$listed} {
    if {$kind in {tiehi tielo} && !$outside} {
      fail "$name is listed in $taken_file but its tie net feeds its own group alone"
    } elseif {$kind ni {tiehi tielo} && $tied} {
      fail "$name is listed in $taken_file but still tied off as planned"
    }
    continue
  }
  if {$fix && $off} {
    fail "$name is connected off its plan but not listed in $taken_file"
  }
  if {$kind eq "sdfh"} {
    lappend spare_flops [list $inst [expr {$clock eq "pclk" ? "pclk" : "core_clk"}] $group]
  }
  lappend lines [format "%-6s %-22s %-5s %-4s %-9s %9.3f %9.3f %-3s %s" $kind $name $group [expr {[$inst isDoNotTouch] ? "dt" : "-"}] $unit [um $ix] [um $iy] [$inst getOrient] $leaf]
}

# cells that bear the prefix without a plan
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {![dict exists $planned $name]} {
      fail "$name bears the spare prefix but is not in the plan"
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# reach: every flip-flop of the block within cts(spare_reach) um of a spare flip-flop on its clock, on its side of the macros
set walls [macro_walls]
set reach [expr {round($cts(spare_reach) * $dbu)}]
set worst 0
set worst_name ""
set flops 0
set beyond 0
set short {}
set centres {}
foreach item $spare_flops {
  lassign $item inst clock group
  lappend centres [list $clock $group {*}[inst_centre $inst] [[[$inst findITerm CLK] getNet] getName]]
}
set group_counts {}
set branch_beyond [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![regexp {^(SDFH|SDFL|DFF)} [[$inst getMaster] getName]]} continue
  set clk [$inst findITerm CLK]
  set clock [expr {$clk eq "NULL" ? "" : [clock_root [$clk getNet]]}]
  if {$clock ni {core_clk pclk}} {
    fail "$name is on no known clock ('$clock')"
    continue
  }
  incr flops
  lassign [inst_centre $inst] fx fy
  set best ""
  set near_groups [dict create]
  set branch [regsub {^clknet_(leaf_[0-9]+_|[0-9_]+__leaf_|[0-9]+_[0-9]+_[0-9]+_)} [[$clk getNet] getName] {}]
  set branch_best ""
  foreach centre $centres {
    lassign $centre spare_clock group sx sy spare_leaf
    if {[across_wall $walls $fx $fy $sx $sy]} continue
    set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
    if {$distance <= $reach} {
      dict set near_groups $group 1
    }
    if {$spare_clock ne $clock} continue
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
    if {[regsub {^clknet_(leaf_[0-9]+_|[0-9_]+__leaf_|[0-9]+_[0-9]+_[0-9]+_)} $spare_leaf {}] eq $branch && ($branch_best eq "" || $distance < $branch_best)} {
      set branch_best $distance
    }
  }
  lappend group_counts [dict size $near_groups]
  if {$branch_best eq "" || $branch_best > $reach} {
    dict incr branch_beyond $branch
  }
  if {$best eq "" || $best > $reach} {
    incr beyond
    if {$fix} {
      lappend short [format "%s (%s) %s" $name $clock [expr {$best eq "" ? "none on its side" : [format "%.1f um" [um $best]]}]]
      continue
    }
    if {$beyond <= 20} {
      fail [format "%s (%s) has no spare flip-flop on its clock within %.0f um: %s" $name $clock $cts(spare_reach) [expr {$best eq "" ? "none on its side" : [format "%.1f um" [um $best]]}]]
    }
    continue
  }
  if {$best > $worst} {
    set worst $best
    set worst_name $name
  }
}
if {!$fix && $beyond > 20} {
  fail "[expr {$beyond - 20}] more flip-flops beyond reach"
}
if {$flops == 0} {
  fail "no flip-flops found"
}

# report
set report [open $out_file w]
puts $report "spare cells of $db_file against flow/spare/cells.txt"
if {$fix} {
  set taken_kinds [dict create]
  foreach line $plan {
    if {[dict exists $taken [lindex $line 0]]} {
      dict incr taken_kinds [lindex $line 4]
    }
  }
  puts $report "taken by the fix in $taken_file: [dict size $taken] spares[expr {[dict size $taken_kinds] ? ", [join [lmap {kind count} $taken_kinds {string cat $count " " $kind}] {, }]" : ""}], held to their places alone"
}
set kinds [dict create]
dict for {key count} $counts {
  dict incr kinds [lindex $key 1] $count
}
puts $report "planned: [llength $plan] cells in [llength [lsort -unique [lmap line $plan {lindex $line 2}]]] groups, [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
puts $report [format "spare-prefixed cells in the database: %.2f um2" $spare_area]
if {$fix} {
  puts $report [format "reach of the spare flip-flops left: %d flip-flops, the farthest within the rule %.1f um from a spare flip-flop on its clock (%s), rule %.0f um; %d beyond it, listed below, which the fix mode reports and does not fail" $flops [um $worst] $worst_name $cts(spare_reach) $beyond]
  foreach miss $short {
    puts $report "  beyond reach: $miss"
  }
} else {
  puts $report [format "reach: %d flip-flops, the farthest %.1f um from a spare flip-flop on its clock (%s), rule %.0f um" $flops [um $worst] $worst_name $cts(spare_reach)]
}
if {[llength $group_counts]} {
  set sorted [lsort -integer $group_counts]
  set histogram [dict create]
  foreach count $sorted {
    dict incr histogram [expr {min($count, 6)}]
  }
  puts $report "groups within reach of a flip-flop: least [lindex $sorted 0], median [lindex $sorted [expr {[llength $sorted] / 2}]], most [lindex $sorted end]; flip-flops by count (6 for 6 or more): $histogram"
}
puts $report "flip-flops with no spare flip-flop on their own clock branch within reach, by branch (information):"
dict for {branch count} $branch_beyond {
  puts $report "  $branch $count"
}
foreach failure $failures {
  puts $report "FAIL: $failure"
}
close $report
if {[info exists ::env(CHECK_LIST)]} {
  set list [open $::env(CHECK_LIST) w]
  if {$fix} {
    puts $list "# spare cells of release 1.5 left after the fix in $taken_file, written by scripts/check_spares.tcl from $db_file"
    puts $list "# taken: [dict size $taken] of [llength $plan] planned spares, left out of this list"
  } else {
    puts $list "# spare cells of release 1.5, written by scripts/check_spares.tcl from $db_file"
  }
  puts $list "# kind, name, group, dont_touch, unit, x and y of the cell's south-west corner (um), orientation, clock leaf"
  foreach line $lines {
    puts $list $line
  }
  close $list
}
puts [exec cat $out_file]
if {[llength $failures]} {
  puts "check_spares: FAIL, [llength $failures] misses"
  exit 1
}
puts "check_spares: PASS"
