# The spare stage (specification, Spare cells): creates the spare cells of flow/spare/cells.txt on their
# planned sites, fixed, with every input on a tie cell of its group at the level of flow/spare/ties.txt
# and every output left open. Spare flip-flops take D, SI and SE low and join the nearest leaf of their
# clock on their side of the macros. Every spare, tie cell and tie net is set dont_touch, so that no later
# repair, recovery or ECO step resizes, swaps, buffers or moves it; the tree is built, so the tree builder
# never meets a dont_touch sink. Run by the tree stage after its own leaf scripts; it uses the tree stage's
# macro_walls, across_wall and inst_centre.
set spare_db [ord::get_db]
set spare_dbu [$block getDbUnitsPerMicron]

# tie levels by master
set spare_ties [dict create]
set file [open flow/spare/ties.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [split [lindex [split $line #] 0]]
  set master [lindex $words 0]
  foreach word [lrange $words 1 end] {
    if {[regexp {^(\w+)=([01])$} $word -> pin level]} {
      dict set spare_ties $master $pin $level
    }
  }
}
close $file
dict set spare_ties SDFHx1_ASAP7_75t_L {D 0 SI 0 SE 0}

# the planned cells
set spare_cells {}
set file [open flow/spare/cells.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend spare_cells $line
}
close $file
if {[llength $spare_cells] == 0} {
  error "flow/spare/cells.txt plans no spare cells"
}

# clock leaves by clock name: a tree net that drives register clock pins alone. The builder names the nets of
# its upper levels like those of small trees' leaves (clknet_3_4__leaf_...), and a flop on one of them would be
# clocked 50 ps early.
proc spare_leaf {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return [llength $loads]
}
set spare_leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![regexp {^clknet_(?:leaf_[0-9]+_|[0-9_]+__leaf_)(.+)$} [$net getName] -> clock]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![spare_leaf $net]} continue
  dict lappend spare_leaves $clock [list $net {*}[inst_centre [$driver getInst]]]
}
set spare_walls [macro_walls]

proc spare_sinks {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

set spare_report [open $build/reports/spare_cells.txt w]
set spare_count 0
set spare_area 0.0
set spare_tie_nets [dict create]
# tie cells first, so that each group's nets exist before its cells connect
foreach line $spare_cells {
  lassign $line name master_name group unit kind clock x y orient
  if {$kind ni {tiehi tielo}} continue
  set master [$spare_db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {spare_ spare_net_} $name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set spare_tie_nets $group [expr {$kind eq "tiehi" ? 1 : 0}] $net
}
foreach line $spare_cells {
  lassign $line name master_name group unit kind clock x y orient
  set master [$spare_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $master $name]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $spare_dbu)}] [expr {round($y * $spare_dbu)}]
  # FIRM is the database's fixed status: no legalization moves the cell, and the stages' own lock and unlock
  # steps touch PLACED cells alone
  $inst setPlacementStatus FIRM
  if {$kind ni {tiehi tielo}} {
    if {![dict exists $spare_ties $master_name]} {
      error "flow/spare/ties.txt gives no tie levels for $master_name"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin eq "CLK"} continue
      if {![dict exists $spare_ties $master_name $pin]} {
        error "flow/spare/ties.txt gives no level for $master_name/$pin"
      }
      $iterm connect [dict get $spare_tie_nets $group [dict get $spare_ties $master_name $pin]]
    }
  }
  if {$kind eq "sdfh" && [info exists ::spare_unbuilt_tree] && $::spare_unbuilt_tree} {
    # a trial on a database without a tree: the flip-flop joins its clock's net as the tree builder will find it,
    # and the free-running flip-flops' leaves (core_clk_regs) come from the port's own net
    set net [$block findNet $clock]
    if {$net eq "NULL" && $clock eq "core_clk_regs"} {
      set net [$block findNet core_clk]
    }
    if {$net eq "NULL"} {
      error "no net $clock for $name"
    }
    [$inst findITerm CLK] connect $net
  } elseif {$kind eq "sdfh"} {
    if {![dict exists $spare_leaves $clock]} {
      error "no clock leaf of $clock for $name"
    }
    # the nearest leaf under the sink bound within a leaf's diameter, else the least loaded one there
    lassign [inst_centre $inst] fx fy
    set diameter [expr {round($cts(cluster_diameter) * $spare_dbu)}]
    set best ""
    set least ""
    foreach leaf [dict get $spare_leaves $clock] {
      lassign $leaf net lx ly
      if {[across_wall $spare_walls $fx $fy $lx $ly]} continue
      set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
      if {$distance > $diameter} continue
      set sinks [spare_sinks $net]
      if {$sinks < $cts(spare_leaf_sinks) && ($best eq "" || $distance < $best)} {
        set best $distance
        set chosen $net
      }
      if {$least eq "" || $sinks < $least_sinks || ($sinks == $least_sinks && $distance < $least)} {
        set least $distance
        set least_sinks $sinks
        set least_net $net
      }
    }
    if {$best eq "" && $least ne ""} {
      set best $least
      set chosen $least_net
    }
    if {$best eq ""} {
      error "no leaf of $clock on the side of $name within $cts(cluster_diameter) um"
    }
    [$inst findITerm CLK] connect $chosen
    puts $spare_report [format "%s on %s, %.1f um from its buffer, %d sinks" $name [$chosen getName] [expr {$best / double($spare_dbu)}] [spare_sinks $chosen]]
  }
  incr spare_count
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
}
# supplies first, since global_connect skips a dont_touch cell
global_connect
foreach line $spare_cells {
  set inst [$block findInst [lindex $line 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
  $inst setDoNotTouch 1
}
dict for {group nets} $spare_tie_nets {
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
}
close $spare_report
puts [format "spare cells: %d created, %.2f um2, %d groups" $spare_count $spare_area [dict size $spare_tie_nets]]
