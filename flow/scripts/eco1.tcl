set input $::env(ECO_BASE)/6_final.odb
source flow/scripts/open_routed.tcl
source flow/scripts/eco_place.tcl
set_thread_count $eco1(threads)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
set started [clock seconds]

# endpoints of the patch, found by query
# a name, or a pattern whose only wildcard is *, since registers carry the suffixes that synthesis gave them.
# The database keeps the brackets of a Verilog name escaped.
proc instance {pattern} {
  set name [string map {[ \\[ ] \\]} $pattern]
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set expression ^[string map [list "\\*" ".*"] [regsub -all {[][\\$^.+?(){}|*]} $name {\\&}]]$
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $expression [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}
proc pin_net {pattern pin} {
  set iterm [[instance $pattern] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$pattern/$pin is not connected"
  }
  return [$iterm getNet]
}
# an input port's signal as the core sees it, behind its port buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

set idle_n [pin_net u_apb.apb_state\[0\] QN]
set wait_ack_n [pin_net u_apb.apb_state\[2\] QN]
set pready_n [pin_net u_apb.s_apb_pready* QN]
set apb_reset [pin_net u_apb_reset_sync.stage2_q QN]
set psel [port_net s_apb_psel]
set pwrite [port_net s_apb_pwrite]
set paddr {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend paddr [port_net s_apb_paddr\[$bit\]]
}
set request_n [pin_net u_apb.u_request_sync.stage2_q QN]
set ack_n [pin_net u_apb.ack QN]
set guard_n [lmap bit {0 1 2 3} {pin_net u_apb.guard_count\[$bit\] QN}]
set select_n [lmap bit {0 1 2} {pin_net u_apb.request_select\[$bit\] QN}]
set valid_n [pin_net u_score.m_axis_tvalid* QN]
set prdata_bit [instance u_apb.s_apb_prdata\[0\]]
set status_bit [instance u_apb.snapshot\[3\]]

# new cells
proc cell {name master pins} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  dict for {pin net} $pins {
    if {$net eq ""} {
      set net [odb::dbNet_create $::block ${name}_[string tolower $pin]]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  return [[$inst findITerm Y] getNet]
}
set eco_cells {}

# ID bit 0 reads 1: an ID read taken up in the idle state, out of reset, loads it.
# Equivalence compares next states in every state, reachable or not, so the idle state is decoded as the
# resynthesized RTL decodes it: bit 0 of the one-hot state set and bit 2 clear.
set index_low [cell eco1_index_low OR5x1_ASAP7_75t_L [dict create A [lindex $paddr 0] B [lindex $paddr 1] C [lindex $paddr 2] D [lindex $paddr 3] E [lindex $paddr 4] Y ""]]
set index_high [cell eco1_index_high OR5x1_ASAP7_75t_L [dict create A [lindex $paddr 5] B [lindex $paddr 6] C [lindex $paddr 7] D [lindex $paddr 8] E [lindex $paddr 9] Y ""]]
set index_zero [cell eco1_index_zero NOR2x1_ASAP7_75t_L [dict create A $index_low B $index_high Y ""]]
set idle_read [cell eco1_idle_read NOR3x1_ASAP7_75t_L [dict create A $idle_n B $pwrite C $apb_reset Y ""]]
set id_read [cell eco1_id_read AND5x1_ASAP7_75t_L [dict create A $psel B $pready_n C $index_zero D $idle_read E $wait_ack_n Y ""]]
set old_prdata [[$prdata_bit findITerm D] getNet]
[$prdata_bit findITerm D] disconnect
set id_bit [cell eco1_id_bit OR2x2_ASAP7_75t_L [dict create A $old_prdata B $id_read Y ""]]
[$prdata_bit findITerm D] connect $id_bit

# STATUS bit 3 takes m_axis_tvalid where the core takes a STATUS request
set valid_tap [cell eco1_valid_tap BUFx2_ASAP7_75t_L [dict create A $valid_n Y ""]]
set capture_low [cell eco1_capture_low NOR3x1_ASAP7_75t_L [dict create A $request_n B [lindex $guard_n 0] C [lindex $guard_n 1] Y ""]]
set capture_high [cell eco1_capture_high NOR3x1_ASAP7_75t_L [dict create A [lindex $guard_n 2] B [lindex $guard_n 3] C $valid_tap Y ""]]
set status_select [cell eco1_status_select AND4x1_ASAP7_75t_L [dict create A $ack_n B [lindex $select_n 0] C [lindex $select_n 1] D [lindex $select_n 2] Y ""]]
set output_valid [cell eco1_output_valid AND3x1_ASAP7_75t_L [dict create A $capture_low B $capture_high C $status_select Y ""]]
set old_status [[$status_bit findITerm D] getNet]
[$status_bit findITerm D] disconnect
set status_d [cell eco1_status_bit OR2x2_ASAP7_75t_L [dict create A $old_status B $output_valid Y ""]]
[$status_bit findITerm D] connect $status_d

# places
# each cell goes near the release 1.0 pins that it connects, or near the new cells that it connects where it
# has none. The tap sits at the m_axis_tvalid flip-flop, so that the long wire to the capture gate loads the tap alone.
proc location {inst} {
  set old {}
  set new {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # an input looks at its driver, an output at its loads
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      if {[lsearch -exact $::eco_cells $other_inst] < 0} {
        lappend old [$other_inst getLocation]
      } elseif {[dict exists $::anchors [$other_inst getName]]} {
        lappend new [dict get $::anchors [$other_inst getName]]
      }
    }
  }
  set points [expr {[llength $old] ? $old : $new}]
  if {[llength $points] == 0} {
    error "[$inst getName] connects nothing placed"
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set anchors [dict create]
dict set anchors eco1_valid_tap [[instance u_score.m_axis_tvalid*] getLocation]
foreach inst $eco_cells {
  if {![dict exists $anchors [$inst getName]]} {
    dict set anchors [$inst getName] [location $inst]
  }
}
set targets [dict create]
dict for {name anchor} $anchors {
  dict set targets $name [lmap value $anchor {expr {double($value) / [$block getDbUnitsPerMicron]}}]
}
set removed_fill [eco_place $eco_cells $targets]

# nets to route: every net of a new cell, old nets included, since a net is routed whole
set routed [refill_and_unroute $eco_cells $build/eco1_nets.txt]

write_db $build/5_1_eco_place.odb
set summary [open $reports/eco1_place.txt w]
puts $summary "cells added: [llength $eco_cells]"
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $targets [$inst getName]] target_x target_y
  puts $summary [format "%-20s %-22s at %8.3f %8.3f um, %5.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {hypot($x / 1000.0 - $target_x, $y / 1000.0 - $target_y)}]]
}
puts $summary "fill and decap cells removed under them: [llength $removed_fill] ([join $removed_fill {, }])"
puts $summary "nets to route: [llength $routed]"
puts $summary "stage: [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/eco1_place.txt]
