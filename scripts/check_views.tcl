# usage: openroad -no_init -exit scripts/check_views.tcl, with CHECK_BUILD naming the build (default build/flow),
# CHECK_VIEWS the hand-off views (default its views folder) and CHECK_WORK the folder for the sessions' logs
source flow/settings.tcl
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/flow"}]
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build/views"}]
set constraints [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
set top $synth(top)
set tolerance 3.0
set corners {slow fast}

# floorplan as the specification gives it
set keepout_size 15.0
set keepout_from_west 0.4
set keepout_layers {M1 M2 M3 M4}
set pin_layers {west M4 east M4 south M5}
set signal_pins 245
set supply_layer M9
set top_signal_layer M7

proc edge_of {name} {
  switch -glob -- $name {
    core_clk - core_rst_n - s_axis_* - scan_en - scan_in* {return west}
    m_axis_* - scan_out* {return east}
    pclk - presetn - s_apb_* {return south}
  }
  return none
}

proc ps {value} {
  return [format %.2f $value]
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
}

# one figure a line: port, kind (setup, hold, late, early), clock, value in ps
proc write_figures {path figures} {
  set file [open $path w]
  foreach line $figures {
    puts $file $line
  }
  close $file
}

proc read_figures {path} {
  need $path
  set figures {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      close $file
      error "$path: cannot read '$line'"
    }
    lassign $line port kind clock value
    dict set figures $port $kind [list $clock $value]
  }
  close $file
  return $figures
}

proc first {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  if {[$path is_unconstrained]} {
    return ""
  }
  return $path
}

# port figures of the timed design
# an input's setup is the clock period less the latest arrival at the port that still meets timing, and its hold the
# earliest such arrival; an output gives its latest and earliest arrival from the clock edge at the clock port
proc port_figures {ports} {
  set figures {}
  set macros {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      foreach side {max min} kind {setup hold} {
        set path [first [find_timing_paths -from $port -path_delay $side]]
        if {$path eq ""} continue
        set clock [get_property $path endpoint_clock]
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        if {$side eq "max"} {
          set value [expr {[get_property $clock period] - $start - $slack}]
        } else {
          set value [expr {$start - $slack}]
        }
        lappend figures [list $name $kind [get_name $clock] [ps $value]]
        through_macro $path $name
      }
    } else {
      foreach side {max min} kind {late early} {
        set path [first [find_timing_paths -to $port -path_delay $side]]
        if {$path eq ""} continue
        set clock [get_property $path startpoint_clock]
        set end [get_property [lindex [get_property $path points] end] arrival]
        lappend figures [list $name $kind [get_name $clock] [ps $end]]
        through_macro $path $name
      }
    }
  }
  foreach name [lsort -unique $macros] {
    lappend figures [list $name macro - 1]
  }
  return $figures
}

# a port path that passes a memory rests on its typical-only view
proc through_macro {path name} {
  upvar macros macros
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::kit(macros)} {
      lappend macros $name
      return
    }
  }
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

proc data_ports {} {
  set clocks [clock_ports]
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $clocks} {
      lappend ports $port
    }
  }
  return $ports
}

# a warning while constraints are read fails the session
proc quiet {script} {
  set openroad [llength [info commands utl::redirectStringBegin]]
  if {$openroad} {
    utl::redirectStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {uplevel 1 $script} message]
  set log [expr {$openroad ? [utl::redirectStringEnd] : [sta::redirect_string_end]}]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $log line]} {
    error $line
  }
}

# the functional constraints without their driving cell, which belongs to the chip, as the views have them
proc model_constraints {work} {
  set text [exec cat $::constraints/func.sdc]
  set lines [split $text \n]
  set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
  if {[llength $lines] - [llength $kept] != 1} {
    error "expected one set_driving_cell line in $::constraints/func.sdc"
  }
  set file [open $work/func_without_driver.sdc w]
  puts $file [join $kept \n]
  close $file
  set file [open $work/func_clocks.sdc w]
  puts $file [join [lsearch -all -inline -regexp $kept {^(create_clock|set_clock_uncertainty|set_load) |^set_(max_delay|false_path) .*-from \[get_ports }] \n]
  close $file
}

# the block at one corner, as signed off but for the driver
proc full_session {corner output} {
  global build kit
  need $build/6_final.odb
  need $build/6_final.spef
  source $kit(platform)/liberty_suppressions.tcl
  foreach lib $kit(${corner}_libs) {
    read_liberty $lib
  }
  foreach macro $kit(macros) {
    read_liberty $kit(platform)/lib/NLDM/$macro.lib
  }
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
  set ::clock_tree_built 1
  quiet {read_sdc [file dirname $output]/func_without_driver.sdc}
  set_propagated_clock [all_clocks]
  write_figures $output [port_figures [data_ports]]
}

# the model at one corner in the static timer alone, instantiated by itself, under the functional constraints' clocks,
# load and reset bounds; the late model serves max analysis and its early twin min analysis
proc model_session {corner output} {
  global views kit top
  set model $views/${top}_$corner.lib
  set early $views/${top}_${corner}_early.lib
  need $model
  need $early
  foreach lib $kit(${corner}_libs) {
    read_liberty $lib
  }
  read_liberty -max $model
  read_liberty -min $early

  # wrapper netlist from the model's pins
  set file [open $model]
  set text [read $file]
  close $file
  set cells [regexp -all -inline {\n  cell \("?([^")]+)"?\)} $text]
  if {[llength $cells] != 2 || [lindex $cells 1] ne $top} {
    error "$model holds cells {[lmap {match name} $cells {set name}]}, not $top alone"
  }
  set ports {}
  set bits {}
  foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
      dict lappend bits $name $bit
    }
    dict set ports $name $direction
  }
  set declarations {}
  set connections {}
  dict for {name direction} $ports {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file join [file dirname $output] model_$corner.v]
  set file [open $wrapper w]
  puts $file "module model_top ([join [dict keys $ports] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $top block (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design model_top

  quiet {read_sdc [file dirname $output]/func_clocks.sdc}
  set_propagated_clock [all_clocks]

  # each port on the clock of its arcs
  set related {}
  foreach {match name clock} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : \w+;[^\}]*?related_pin : "([^"]+)"} $text] {
    dict set related $name $clock
  }
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] $clock
    }
  }
  set clocked {}
  foreach port [data_ports] {
    set name [get_full_name $port]
    if {![dict exists $related $name]} continue
    set clock [dict get $clocks [dict get $related $name]]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    lappend clocked $port
  }
  write_figures $output [port_figures $clocked]
}

# does the union of boxes cover the die, leaving out the hole exactly?
# the die is cut at every box edge, and each piece is tested at its centre
proc coverage {boxes die hole} {
  lassign $die left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach box [concat $boxes [list $hole]] {
    if {$box eq ""} continue
    lassign $box x0 y0 x1 y1
    lappend xs [expr {min(max($x0, $left), $right)}] [expr {min(max($x1, $left), $right)}]
    lappend ys [expr {min(max($y0, $bottom), $top)}] [expr {min(max($y1, $bottom), $top)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set problems {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set covered 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set covered 1
          break
        }
      }
      set open 0
      if {$hole ne ""} {
        lassign $hole x0 y0 x1 y1
        set open [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
      }
      if {$covered == $open} {
        set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
        lappend problems [format "%s at %.3f,%.3f um" [expr {$open ? "obstructed" : "open"}] [expr {$x / $scale}] [expr {$y / $scale}]]
      }
    }
  }
  return $problems
}

# the abstract read back as a library, against the floorplan
proc check_lef {lef} {
  global kit floorplan keepout_size keepout_from_west keepout_layers pin_layers signal_pins supply_layer top_signal_layer top
  need $lef
  read_lef $kit(tech_lef)
  read_lef $lef
  set tech [[ord::get_db] getTech]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "$lef has no macro $top"
  }
  set failures {}
  set width [$master getWidth]
  set height [$master getHeight]
  set die [list 0 0 $width $height]
  puts [format "abstract: %s, %.3f x %.3f um" [$master getType] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
  if {[$master getType] ne "BLOCK"} {
    lappend failures "class [$master getType], not BLOCK"
  }

  # signal pins on their edge and layer
  set pins {}
  set count 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr count
    dict set pins $name [string tolower [$mterm getIoType]]
    if {($name in {core_clk pclk}) != ([$mterm getSigType] eq "CLOCK")} {
      lappend failures "pin $name has use [$mterm getSigType]"
    }
    set side [edge_of $name]
    if {$side eq "none"} {
      lappend failures "pin $name belongs to no edge"
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
      lappend failures "pin $name has [llength $boxes] shapes"
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ne [dict get $pin_layers $side]} {
        lappend failures "pin $name on $layer, not [dict get $pin_layers $side]"
      }
      set edges {}
      if {[$box xMin] <= 0} {lappend edges west}
      if {[$box xMax] >= $width} {lappend edges east}
      if {[$box yMin] <= 0} {lappend edges south}
      if {[$box yMax] >= $height} {lappend edges north}
      if {$edges ne $side} {
        lappend failures "pin $name on {$edges}, not $side"
      }
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        lappend failures "pin $name outside the outline"
      }
    }
  }
  if {$count != $signal_pins} {
    lappend failures "$count signal pins, $signal_pins expected"
  }

  # supply pins
  foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend failures "no supply pin $name"
      continue
    }
    if {[$mterm getSigType] ne $use} {
      lappend failures "$name has use [$mterm getSigType], not $use"
    }
    set layers {}
    set straps 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr straps
      }
    }
    if {$straps == 0 || [lsort -unique $layers] ne $supply_layer} {
      lappend failures "supply pin $name on {[lsort -unique $layers]}, not $supply_layer"
    }
    puts "abstract: $name, $straps shapes on [lsort -unique $layers]"
  }

  # obstructions, open only over the keep-out on its layers
  set margin [ord::microns_to_dbu $floorplan(core_margin)]
  set core_width [expr {$width - 2 * $margin}]
  set x [expr {$margin + $keepout_from_west * $core_width}]
  set y [expr {$height / 2.0}]
  set half [ord::microns_to_dbu [expr {$keepout_size / 2}]]
  set hole [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {expr {round($value)}}]
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set last [[$tech findLayer $top_signal_layer] getRoutingLevel]
  for {set level 1} {$level <= $last} {incr level} {
    set layer [[$tech findRoutingLayer $level] getName]
    if {![dict exists $obstructions $layer]} {
      lappend failures "no obstruction on $layer"
      continue
    }
    # a hole within one database unit of the keep-out passes
    set opening [expr {$layer in $keepout_layers ? $hole : ""}]
    set problems [coverage [dict get $obstructions $layer] $die $opening]
    if {[llength $problems] && $opening ne ""} {
      set problems [coverage [dict get $obstructions $layer] $die [lmap value $opening side {1 1 -1 -1} {expr {$value + $side}}]]
    }
    if {[llength $problems]} {
      set problems [lsort $problems]
      set more [expr {[llength $problems] > 2 ? " and [expr {[llength $problems] - 2}] more" : ""}]
      lappend failures "$layer: [join [lrange $problems 0 1] {, }]$more"
    }
  }
  puts "abstract: obstructions on [lsort [dict keys $obstructions]], keep-out [lmap value $hole {format %.3f [ord::dbu_to_microns $value]}]"
  return [list $pins $failures]
}

# the pins that a model declares
proc model_pins {path} {
  need $path
  set file [open $path]
  set text [read $file]
  close $file
  set pins {}
  foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
    dict set pins $name $direction
  }
  return $pins
}

# one session for each view and corner
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) view corner output
  if {$corner ni $corners} {
    error "no corner $corner"
  }
  sta::set_thread_count 3
  ${view}_session $corner $output
  exit 0
}

set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/check_views"}]
file mkdir $work
set failures {}

# abstract
if {[catch {check_lef $views/$top.lef} result]} {
  lappend failures "abstract: $result"
  set lef_pins {}
} else {
  lassign $result lef_pins lef_failures
  foreach failure $lef_failures {
    lappend failures "abstract: $failure"
  }
}
foreach corner $corners {
  foreach name [list ${top}_$corner ${top}_${corner}_early] {
    if {[catch {model_pins $views/$name.lib} pins]} {
      lappend failures "model $name: $pins"
    } elseif {[lsort -stride 2 -index 0 $pins] ne [lsort -stride 2 -index 0 $lef_pins]} {
      lappend failures "model $name: pins or directions differ from the abstract"
    }
  }
}
if {[catch {model_constraints $work} message]} {
  lappend failures $message
}

# timing of the model against the block's, port by port
set groups {
  {s_axis inputs} {s_axis_t* input}
  {s_axis_tready} {s_axis_tready output}
  {m_axis outputs} {m_axis_t* output}
  {m_axis_tready} {m_axis_tready input}
  {APB inputs} {s_apb_* input}
  {APB outputs} {s_apb_* output}
  {scan_in} {scan_in* input}
  {scan_out} {scan_out* output}
  {resets} {*rst* input presetn input}
}
set rows {}
foreach corner $corners {
  set figures {}
  foreach view {full model} {
    set output $work/${view}_$corner.txt
    file delete -force $output
    set ::env(CHECK_SESSION) [list $view $corner $output]
    set start [clock seconds]
    set tool [dict get {full openroad model sta} $view]
    if {[catch {exec $tool -no_init -no_splash -exit scripts/check_views.tcl >& $work/${view}_$corner.log} message]} {
      lappend failures "$view $corner: session failed, see $work/${view}_$corner.log"
      continue
    }
    puts "$view $corner: [expr {[clock seconds] - $start}] s"
    if {[catch {read_figures $output} result]} {
      lappend failures "$view $corner: $result"
      continue
    }
    dict set figures $view $result
  }
  unset ::env(CHECK_SESSION)
  if {[dict size $figures] != 2} continue
  set full [dict get $figures full]
  set model [dict get $figures model]
  set through [llength [lmap port [dict keys $full] {expr {[dict exists $full $port macro] ? $port : [continue]}}]]
  puts "$corner: $through ports with a path through a memory"
  if {[dict size $full] == 0} {
    lappend failures "$corner: the block gives no port figure"
  }
  set stats {}
  foreach port [lsort -unique [concat [dict keys $full] [dict keys $model]]] {
    foreach kind {setup hold late early} {
      set in_full [dict exists $full $port $kind]
      set in_model [dict exists $model $port $kind]
      if {!$in_full && !$in_model} continue
      if {$in_full != $in_model} {
        lappend failures "$corner $port $kind: only in the [expr {$in_full ? "block" : "model"}]"
        continue
      }
      lassign [dict get $full $port $kind] full_clock full_value
      lassign [dict get $model $port $kind] model_clock model_value
      if {$full_clock ne $model_clock} {
        lappend failures "$corner $port $kind: clock $model_clock in the model, $full_clock in the block"
        continue
      }
      set difference [expr {$model_value - $full_value}]
      if {abs($difference) > $tolerance} {
        lappend failures "$corner $port $kind: model [ps $model_value], block [ps $full_value] ps"
      }
      set group other
      foreach {label patterns} $groups {
        foreach {pattern direction} $patterns {
          if {[string match $pattern $port] && ($direction eq "input") == ($kind in {setup hold})} {
            set group $label
            break
          }
        }
        if {$group ne "other"} break
      }
      set key [list $group $kind]
      if {![dict exists $stats $key]} {
        dict set stats $key [list 0 -1e9 -1e9 0.0 ""]
      }
      lassign [dict get $stats $key] count worst_full worst_model largest where
      # worst is the largest setup, hold and late arrival, and the smallest early arrival
      set sign [expr {$kind eq "early" ? -1 : 1}]
      set worst_full [expr {max($worst_full, $sign * $full_value)}]
      set worst_model [expr {max($worst_model, $sign * $model_value)}]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set where $port
      }
      dict set stats $key [list [incr count] $worst_full $worst_model $largest $where]
    }
  }
  dict for {key stat} $stats {
    lassign $key group kind
    lassign $stat count worst_full worst_model largest where
    set sign [expr {$kind eq "early" ? -1 : 1}]
    lappend rows [format "%-5s %-15s %-6s %4d %9.1f %9.1f %+8.1f  %s" $corner $group $kind $count [expr {$sign * $worst_full}] [expr {$sign * $worst_model}] $largest $where]
  }
}

puts [format "%-5s %-15s %-6s %4s %9s %9s %8s  %s" corner group figure bits block model diff "largest at"]
foreach row $rows {
  puts $row
}
puts "tolerance: $tolerance ps"
foreach failure [lrange $failures 0 59] {
  puts "fail: $failure"
}
if {[llength $failures] > 60} {
  puts "fail: [expr {[llength $failures] - 60}] more"
}
if {[llength $failures]} {
  puts "views check FAILED: [llength $failures] failures"
  exit 1
}
puts "views check passed"
