# placement stage procs
# only the proc definitions of its scan section are run here, because its top-level code would stitch a second time
set file [open flow/scripts/place.tcl]
set place_script [read $file]
close $file
if {![regexp {\n# scan chains\n(.*?)\n# ports\n} $place_script -> scan_script]} {
  error "flow/scripts/place.tcl has no scan chain section"
}
set command ""
set defined {}
foreach line [split $scan_script \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^proc (\w+) } $command -> name]} {
    eval $command
    lappend defined $name
  }
  set command ""
}
foreach name {clock_source serpentine lockup_latch stitch} {
  if {$name ni $defined} {
    error "flow/scripts/place.tcl defines no proc $name in its scan chain section"
  }
}

proc scan_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the flops of chain index from scan_in to scan_out, through buffers and the lockup latch
proc scan_walk {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen [dict create]
  while {$net ne "NULL"} {
    set pending [list $net]
    set found {}
    set ends 0
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          set ends 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match $::floorplan(scan_flop)* $master] && $pin eq "SI"} {
          lappend found $inst
        } elseif {[scan_buffer $inst] || ($master eq $::place(lockup_latch) && $pin eq "D")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $found] > 1} {
      error "scan chain $index forks after [llength $flops] flops into [lmap flop $found {$flop getName}]"
    }
    if {[llength $found] == 0} {
      if {!$ends} {
        error "scan chain $index ends after [llength $flops] flops without reaching scan_out\[$index\]"
      }
      break
    }
    set flop [lindex $found 0]
    if {[dict exists $seen $flop]} {
      error "scan chain $index loops at [$flop getName]"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# hops whose flops sit on different clock nets
proc cross_leaf_hops {chains} {
  set count 0
  foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
        incr count
      }
    }
  }
  return $count
}

proc distance {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc hop_length {chains} {
  set length 0
  foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      incr length [distance $from $to]
    }
  }
  return [expr {$length / double([$::block getDbUnitsPerMicron])}]
}

# flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match $floorplan(scan_flop)* [[$inst getMaster] getName]]} continue
  switch [clock_source [[$inst findITerm CLK] getNet]] {
    core_clk {lappend core_flops $inst}
    pclk {lappend apb_flops $inst}
    default {error "[$inst getName] is on no known clock"}
  }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]

# chains as placed
set old_chains {}
for {set chain 0} {$chain < $floorplan(scan_chains)} {incr chain} {
  lappend old_chains [scan_walk $chain]
}
set walked [concat {*}$old_chains]
if {[llength $walked] != $total || [llength [lsort -unique $walked]] != $total} {
  error "the placed scan chains hold [llength $walked] flops, [llength [lsort -unique $walked]] of them distinct, of $total"
}

# leaf order
# leaves are toured by a serpentine over their buffers in columns one cluster wide, and the flops of a leaf by
# the placement stage's own serpentine, so that only the hops between two leaves cross
proc leaf_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set buffers {}
  dict for {net members} $groups {
    set driver [$net getFirstOutput]
    set buffer [expr {$driver eq "NULL" ? [lindex $members 0] : [$driver getInst]}]
    lappend buffers $buffer
    set leaf($buffer) $net
  }
  set order {}
  foreach buffer [serpentine $buffers $::cts(cluster_diameter)] {
    set members [serpentine [dict get $groups $leaf($buffer)] $::place(scan_column)]
    if {[llength $order] && [distance [lindex $order end] [lindex $members end]] < [distance [lindex $order end] [lindex $members 0]]} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}
set order [concat [leaf_order $apb_flops] [leaf_order $core_flops]]
if {[llength $order] != $total || [llength [lsort -unique $order]] != $total} {
  error "the scan order holds [llength $order] flops, [llength [lsort -unique $order]] of them distinct, of $total"
}

# chains cut as in the placement stage
set new_chains {}
set start 0
for {set chain 0} {$chain < $floorplan(scan_chains)} {incr chain} {
  set length [expr {($total + $chain) / $floorplan(scan_chains)}]
  lappend new_chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}
if {[llength $apb_flops] >= [llength [lindex $new_chains 0]]} {
  error "[llength $apb_flops] pclk flops fill scan chain 0"
}

# nets that lose a load
set loose {}
foreach flop $order {
  set net [[$flop findITerm SI] getNet]
  if {$net ne "NULL"} {
    lappend loose [$net getName]
  }
}

# old lockup latches
# the latches are removed with their output nets ahead of stitching, because stitch gives the new ones the same names
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $place(lockup_latch) || ![string match scan_lockup_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend loose [[$iterm getNet] getName]
    }
  }
  set net [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# stitch
# a port buffer at scan_in or scan_out stays where it is, so the chain starts behind it and ends in front of it
for {set chain 0} {$chain < $floorplan(scan_chains)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set head [$scan_in getNet]
  if {$head ne "NULL" && [llength [$head getITerms]] == 1 && [scan_buffer [[lindex [$head getITerms] 0] getInst]]} {
    set head [[[[lindex [$head getITerms] 0] getInst] findITerm Y] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set port_buffer NULL
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [scan_buffer [$driver getInst]]} {
      set port_buffer [$driver getInst]
      $scan_out disconnect
    }
  }

  stitch $chain [lindex $new_chains $chain]

  set first [[lindex $new_chains $chain 0] findITerm SI]
  if {$head ne "NULL" && [$first getNet] ne $head} {
    $first disconnect
    $first connect $head
  }
  if {$port_buffer ne "NULL"} {
    set tail [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $port_net
    set input [$port_buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      lappend loose [[$input getNet] getName]
      $input disconnect
    }
    $input connect $tail
  }
}

set touched $loose

# dead buffers
# hold and repair buffers that fed only SI pins lose their last load, and the chains of them are removed back to
# a net with another load
set removed 0
while {[llength $loose]} {
  set loose [lassign $loose name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads} continue
  if {$driver ne "NULL"} {
    if {![scan_buffer $driver]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend loose [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}

# checks
set new_walked {}
for {set chain 0} {$chain < $floorplan(scan_chains)} {incr chain} {
  set flops [scan_walk $chain]
  set length [expr {($total + $chain) / $floorplan(scan_chains)}]
  if {[llength $flops] != $length} {
    error "scan chain $chain holds [llength $flops] flops, not $length"
  }
  if {$flops ne [lindex $new_chains $chain]} {
    error "scan chain $chain is not stitched in the leaf order"
  }
  lappend new_walked {*}$flops
}
if {[lsort [lmap flop $new_walked {$flop getName}]] ne [lsort [lmap flop [concat $core_flops $apb_flops] {$flop getName}]]} {
  error "the stitched scan chains miss or double a flop"
}
foreach flop $new_walked {
  set net [[$flop findITerm QN] getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "[$flop getName]/QN drives nothing"
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    error "net [$net getName] is left without pins"
  }
  if {[llength [$net getBTerms]] == 0 && [$net getFirstOutput] eq "NULL"} {
    error "net [$net getName] is left undriven"
  }
  if {[llength [$net getBTerms]] == 0 && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    error "net [$net getName] is left without loads"
  }
}
set latches [lmap inst [$block getInsts] {expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $latches {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    error "[$inst getName] is not placed"
  }
}

set hops [expr {$total - $floorplan(scan_chains)}]
puts "scan chains: [join [lmap flops $new_chains {llength $flops}] {, }] flops, [llength $latches] lockup latch"
puts "scan hops: $hops, across leaves [cross_leaf_hops $old_chains] as placed, [cross_leaf_hops $new_chains] by leaf"
puts [format "scan hop length: %.0f um as placed, %.0f um by leaf" [hop_length $old_chains] [hop_length $new_chains]]
puts "scan buffers removed: $removed"
