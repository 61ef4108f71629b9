source $::env(FLOW_SETTINGS)
set build $::env(BUILD_DIR)
set constraints [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
set corner $::env(VIEW_CORNER)
if {$corner ni {slow fast}} {
  error "VIEW_CORNER must be slow or fast, not $corner"
}
set views $build/views
file mkdir $views
set_thread_count 3

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
}

# inputs
foreach name {6_final.odb 6_final.spef 6_final.v 6_final.gds} {
  require $build/$name
}

# a failed run leaves no earlier view behind
if {$corner eq "slow"} {
  set outputs [lmap suffix {.gds .lef .v .spef} {string cat $synth(top) $suffix}]
} else {
  set outputs {}
}
lappend outputs $synth(top)_$corner.lib $synth(top)_${corner}_early.lib
foreach name $outputs {
  file delete -force $views/$name
}

# the outline less the given boxes, as rectangles in microns: the outline is cut at every box edge, and the pieces
# of each band that no box covers are joined
proc outline_less {die boxes} {
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique [lmap x $xs {expr {min(max($x, [$die xMin]), [$die xMax])}}]]
  set ys [lsort -integer -unique [lmap y $ys {expr {min(max($y, [$die yMin]), [$die yMax])}}]]
  set rects {}
  for {set j 1} {$j < [llength $ys]} {incr j} {
    set bottom [lindex $ys $j-1]
    set top [lindex $ys $j]
    set start ""
    for {set i 1} {$i <= [llength $xs]} {incr i} {
      set free 0
      if {$i < [llength $xs]} {
        set left [lindex $xs $i-1]
        set right [lindex $xs $i]
        set free 1
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
            set free 0
            break
          }
        }
      }
      if {$free && $start eq ""} {
        set start $left
      } elseif {!$free && $start ne ""} {
        lappend rects [list $start $bottom [lindex $xs $i-1] $top]
        set start ""
      }
    }
  }
  return [lmap rect $rects {lmap value $rect {format %.3f [ord::dbu_to_microns $value]}}]
}

# abstract LEF with the clock pins marked and obstructions that leave the keep-out open
# write_abstract_lef bloats each occupied layer to the block's shapes, which end short of the outline, and over the
# keep-out, so its obstructions are written again: a routing layer is covered but where the database obstructs it,
# which is the keep-out on its layers, and every other layer but where placement is blocked
proc write_abstract {} {
  global views synth
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      [$block findBTerm [get_full_name $source]] setSigType CLOCK
    }
  }
  set lef $views/$synth(top).lef
  set raw $views/$synth(top).abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set file [open $raw]
  set text [read $file]
  close $file
  file delete $raw
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
    error "no obstructions in the abstract of $synth(top)"
  }
  set names [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]]
  if {[llength $names] == 0} {
    error "no obstructed layer in the abstract of $synth(top)"
  }
  set kept {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set obstructions "\n  OBS\n"
  foreach {match name} $names {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
      set boxes {}
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    } else {
      set boxes $kept
    }
    append obstructions "    LAYER $name ;\n"
    foreach rect [outline_less [$block getDieArea] $boxes] {
      append obstructions "     RECT  [join $rect] ;\n"
    }
  }
  append obstructions "  END\n"
  set file [open $lef w]
  puts -nonewline $file [string replace $text {*}$section $obstructions]
  close $file
}

# one corner
# with both corners loaded the fast model takes the slow clock to output and hides hold misses, so each corner gets a session of its own.
source $kit(platform)/liberty_suppressions.tcl
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
foreach macro $kit(macros) {
  read_liberty $kit(platform)/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# model constraints
# the driving cell is dropped so that the input arcs start at the pins and the driver at the top is not counted twice
set model_sdc $build/views_func.sdc
exec sed {/^set_driving_cell /d} $constraints/func.sdc > $model_sdc
set removed [expr {[llength [split [exec cat $constraints/func.sdc] \n]] - [llength [split [exec cat $model_sdc] \n]]}]
if {$removed != 1} {
  error "expected one set_driving_cell line in $constraints/func.sdc, removed $removed"
}
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $model_sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  error "$model_sdc: $message"
}
if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $log line]} {
  error "$model_sdc: $line"
}
set_propagated_clock [all_clocks]

# port timing with derates
# write_timing_model ignores set_timing_derate, so each check value and output delay of the model is taken from the
# derated timing here and written into the model below
proc point_arrival {path_end index} {
  return [get_property [lindex [get_property $path_end points] $index] arrival]
}

set checks {}
set delays {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "input"} {
      foreach side {max min} kind {setup hold} {
        set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
        if {$path_end eq "" || [$path_end is_unconstrained] || !([$path_end is_check] || [$path_end is_path_delay])} continue
        set data [expr {[point_arrival $path_end end] - [point_arrival $path_end 0]}]
        set margin [sta::time_sta_ui [$path_end margin]]
        # a reset input's bound ignores clock latency, as the constraints' set_max_delay does
        set latency [expr {[$path_end is_path_delay] ? 0.0 : [sta::time_sta_ui [$path_end target_clk_delay]]}]
        dict set checks $name $kind $edge [expr {$side eq "max" ? $data + $margin - $latency : $latency + $margin - $data}]
      }
    } else {
      foreach side {max min} {
        set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
        if {$path_end eq "" || [$path_end is_unconstrained]} continue
        dict set delays $name $side $edge [point_arrival $path_end end]
      }
    }
  }
}
if {[regexp -all -line {^set_load ([0-9.]+) \[all_outputs\]$} [exec cat $model_sdc]] != 1} {
  error "expected one set_load on all outputs in $model_sdc"
}
regexp -line {^set_load ([0-9.]+) \[all_outputs\]$} [exec cat $model_sdc] -> output_load

# timing model
# the table index is the whole load outside, so the constraints' load comes off before the model is written
set_load 0 [all_outputs]
set model $views/$synth(top)_$corner.lib
write_timing_model -library_name $synth(top)_$corner -cell_name $synth(top) $model
require $model
set file [open $model]
set text [read $file]
close $file

# supply pins
# write_timing_model gives the supply ports as signal inputs, so they are rewritten as supply pins at the corner's voltage
if {![regexp {\n  nom_voltage\s*: ([0-9.]+);\n} $text line voltage]} {
  error "$model has no nominal voltage"
}
set supplies ""
foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0] {
  set pattern "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n"
  if {[regsub $pattern $text "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n" text] != 1} {
    error "$model: no supply port $name to rewrite"
  }
  append supplies "  voltage_map ($name, $level);\n"
}
set text [string map [list $line "$line$supplies"] $text]

# derated values
# an output table is scaled to meet the derated arrival at the constraints' load, the latest in the model and the
# earliest in its early twin, because a Liberty arc has one delay for max and min analysis. A timer adds the pin's
# own capacitance to the load, so the table is matched there.
proc at_load {index values load} {
  set loads [split [string map {" " ""} $index] ,]
  set delays [split $values ,]
  set i 1
  while {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} {
    incr i
  }
  lassign [lrange $loads $i-1 $i] x0 x1
  lassign [lrange $delays $i-1 $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc derated_model {text side} {
  global checks delays output_load model
  set lines {}
  set pin ""
  set used {}
  set scalar ""
  set table ""
  foreach line [split $text \n] {
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
      set kind ""
      set capacitance 0.0
    } elseif {[regexp {^      capacitance : ([0-9.]+);} $line -> capacitance]} {
    } elseif {[regexp {^        timing_type : (\w+);} $line -> type]} {
      set kinds {setup_rising setup hold_rising hold rising_edge delay min_clock_tree_path tree max_clock_tree_path tree}
      if {![dict exists $kinds $type]} {
        error "$model: no derated value for a $type arc of $pin"
      }
      set kind [dict get $kinds $type]
    } elseif {[regexp {^        (rise|fall)_constraint\(scalar\) \{} $line -> scalar]} {
    } elseif {[regexp {^        cell_(rise|fall)\(template_1\) \{} $line -> table]} {
    } elseif {$scalar ne "" && [regexp {^          values\("([-0-9.]+)"\);} $line]} {
      if {![dict exists $checks $pin $kind $scalar]} {
        error "$model: no derated $kind of $pin for a $scalar"
      }
      set line [format {          values("%.5f");} [dict get $checks $pin $kind $scalar]]
      dict set used $pin $kind $scalar 1
      set scalar ""
    } elseif {$table ne "" && [regexp {^          index_1\("([^"]+)"\);} $line -> index]} {
    } elseif {$table ne "" && [regexp {^          values\("([^"]+)"\);} $line -> values]} {
      if {![dict exists $delays $pin $side $table]} {
        error "$model: no derated $side arrival of $pin for a $table"
      }
      set scale [expr {[dict get $delays $pin $side $table] / [at_load $index $values [expr {$output_load + $capacitance}]]}]
      set line [format {          values("%s");} [join [lmap value [split $values ,] {format %.5f [expr {$value * $scale}]}] ,]]
      dict set used $pin $side $table 1
      set table ""
    }
    lappend lines $line
  }
  dict for {pin kinds} $checks {
    dict for {kind edges} $kinds {
      dict for {edge value} $edges {
        if {![dict exists $used $pin $kind $edge]} {
          error "$model has no $kind arc of $pin for a $edge, which the block times"
        }
      }
    }
  }
  dict for {pin sides} $delays {
    foreach edge [dict keys [dict get $sides $side]] {
      if {![dict exists $used $pin $side $edge]} {
        error "$model has no arc to $pin for a $edge, which the block times"
      }
    }
  }
  return [join $lines \n]
}

set file [open $model w]
puts -nonewline $file [derated_model $text max]
close $file
set early $views/$synth(top)_${corner}_early.lib
set file [open $early w]
puts -nonewline $file [string map [list "library ($synth(top)_$corner)" "library ($synth(top)_${corner}_early)"] [derated_model $text min]]
close $file

# shared views
if {$corner eq "slow"} {
  write_abstract
  file copy -force $build/6_final.gds $views/$synth(top).gds
  file copy -force $build/6_final.v $views/$synth(top).v
  file copy -force $build/6_final.spef $views/$synth(top).spef
}

foreach name $outputs {
  require $views/$name
}
