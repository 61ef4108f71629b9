# power at TT in func on the workload's activity, for a database of any stage, grouped as the sign-off groups it
if {![info exists ::env(FLOW_SETTINGS)]} {
  set ::env(FLOW_SETTINGS) flow/settings.tcl
}
source $::env(FLOW_SETTINGS)
set_thread_count 4
fconfigure stdout -buffering line
foreach name {POWER_DB POWER_ACTIVITY} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name must name a readable file"
  }
}
set parasitics placement
if {[info exists ::env(POWER_PARASITICS)]} {
  set parasitics $::env(POWER_PARASITICS)
}
set annotate sources
if {[info exists ::env(POWER_ANNOTATE)]} {
  set annotate $::env(POWER_ANNOTATE)
}
if {$annotate ni {sources all}} {
  error "POWER_ANNOTATE must be sources or all"
}
set limits signoff/fwd_engine_lp.limits.toml
if {[info exists ::env(POWER_LIMITS)]} {
  set limits $::env(POWER_LIMITS)
}
set hold_names {{^hold\d+$} {^eco_hold}}

# typical libraries
suppress_message STA 1212
foreach lib [lsort [glob $kit(platform)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty $lib
}

# The memories' outputs change on a clock edge, and the activity would not pass an edge arc, so the arcs are
# read as combinational, which is what the sign-off does.
foreach macro $kit(macros) {
  set in [open $kit(platform)/lib/NLDM/$macro.lib]
  set text [read $in]
  close $in
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
  set out [file tempfile copy .lib]
  puts $out $text
  close $out
  read_liberty $copy
  file delete $copy
}

read_db $::env(POWER_DB)
set block [ord::get_db_block]
source flow/scripts/names.tcl
rename_clashing_nets

# parasitics
source $kit(platform)/setRC.tcl
set_layer_rc -layer M8 {*}$kit(m8_rc)
set_layer_rc -layer M9 {*}$kit(m9_rc)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  set_routing_layers -signal $place(route_min_layer)-$place(route_max_layer) -clock $place(clock_min_layer)-$place(route_max_layer)
  set_global_routing_layer_adjustment $place(route_min_layer)-$place(route_max_layer) $place(layer_adjustment)
  global_route
  estimate_parasitics -global_routing
} elseif {[file readable $parasitics]} {
  utl::redirectStringBegin
  read_spef $parasitics
  set log [utl::redirectStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*not found.*$} $log line]} {
    error "$parasitics does not fit $::env(POWER_DB): $line"
  }
} else {
  error "POWER_PARASITICS must be placement, global_routing or a readable SPEF"
}

# port drivers and loads, as in the constraints
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input"]
set_load 5 [get_ports -filter "direction == output"]

# workload activity
set in [open $::env(POWER_ACTIVITY)]
while {[gets $in line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    regsub {::so::activity} $line {::activity} line
    eval $line
  }
}
close $in
if {![array exists ::activity]} {
  error "$::env(POWER_ACTIVITY) sets no activity"
}
proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}
proc plain {name} {
  string map {\\ {}} $name
}

# Ports, register outputs and memory outputs take the simulated activity when their names match, and OpenSTA
# propagates it through the gates. The gate names of another netlist need not match the simulated one.
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
set sources [list ports [get_ports *] registers [all_registers -output_pins] \
  memories [get_pins -quiet -of_objects $macros -filter "direction == output"]]
if {$annotate eq "all"} {
  lappend sources pins [get_pins -hierarchical *]
}
set matches {}
foreach {kind objects} $sources {
  set matched 0
  set missed 0
  foreach object $objects {
    set name [activity_name $object]
    if {[info exists ::activity($name)]} {
      if {$kind eq "ports"} {
        sta::set_power_input_port_activity $object {*}$::activity($name)
      } else {
        sta::set_power_pin_activity $object {*}$::activity($name)
      }
      incr matched
    } elseif {$kind ne "pins"} {
      incr missed
    }
  }
  lappend matches [format "%-10s %7d matched %6d not found" $kind $matched $missed]
}

# clock network: every cell reached from a clock port up to the clock pins of registers and memories,
# the clock gates included, since their outputs carry the clock
set clock_ports {}
set in [open [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]/func.sdc]
foreach {match port} [regexp -all -inline -line {^create_clock .*\[get_ports (\w+)\]} [read $in]] {
  lappend clock_ports $port
}
close $in
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [plain [get_full_name $cell]] 1
}
set clock_cells {}
set clock_nets {}
set nets {}
foreach port $clock_ports {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  dict set clock_nets [plain [$net getName]] 1
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells $name] || [$inst isBlock] || ([dict exists $registers $name] && ![string match ICG* $master])} continue
    dict set clock_cells $name 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# power by instance
set scene [sta::cmd_scene]
foreach group {macro clock sequential combinational hold_fix} {
  set power($group) {0 0 0}
  set cells($group) 0
}
set slvt_leakage 0.0
set missing {}
set clock_insts {}
set sinks {}
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]} {
      lappend missing $cell
    }
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  if {$cell in $kit(macros)} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
    foreach pattern $hold_names {
      if {[regexp $pattern $name]} {
        set group hold_fix
      }
    }
  }
  lassign $power($group) sum_internal sum_switching sum_leakage
  set power($group) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
  incr cells($group)
  if {$group eq "clock"} {
    lappend clock_insts $inst $switching
  } elseif {$group in {macro sequential}} {
    lappend sinks $inst
  }
  if {[string match *_SL $cell]} {
    set slvt_leakage [expr {$slvt_leakage + $leakage}]
  }
}
if {[llength $missing]} {
  error "no typical Liberty for [join [lsort -unique $missing] {, }]"
}

# the specification's fixed memory power, which the sign-off adds to the memories' Liberty power
set in [open $limits]
set text [read $in]
close $in
if {![regexp {\[power\.macro_mw\]\n((?:[^\[\n][^\n]*\n)*)} $text -> table]} {
  error "$limits states no power.macro_mw"
}
set fixed 0.0
foreach {line master milliwatts} [regexp -all -inline -line {^(\w+)\s*=\s*([0-9.]+)} $table] {
  set fixed [expr {$fixed + $milliwatts * [llength [get_cells -quiet -filter "ref_name == $master" *]]}]
}

# report
proc milliwatts {watts} {
  format %8.3f [expr {1e3 * $watts}]
}
proc row {label cells triple} {
  lassign $triple internal switching leakage
  format "%-24s %7s %s %s %s %s" $label $cells [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] \
    [milliwatts [expr {$internal + $switching + $leakage}]]
}
set total {0 0 0}
foreach group {macro clock sequential combinational hold_fix} {
  set total [lmap sum $total part $power($group) {expr {$sum + $part}}]
}
lassign $power(combinational) internal switching leakage
lassign $power(hold_fix) hold_internal hold_switching hold_leakage
set logic [list [expr {$internal + $hold_internal}] [expr {$switching + $hold_switching}] [expr {$leakage + $hold_leakage}]]
set all_cells [expr {$cells(macro) + $cells(clock) + $cells(sequential) + $cells(combinational) + $cells(hold_fix)}]

set lines [list "power of $::env(POWER_DB) at TT, parasitics $parasitics, activity on $annotate" ""]
lappend lines {*}$matches ""
lappend lines [format "%-24s %7s %8s %8s %8s %8s" group cells internal switch leakage "total mW"]
lappend lines [row "macros (Liberty)" $cells(macro) $power(macro)]
lappend lines [row "combinational" [expr {$cells(combinational) + $cells(hold_fix)}] $logic]
lappend lines [row "  of which hold-fix" $cells(hold_fix) $power(hold_fix)]
lappend lines [row "registers" $cells(sequential) $power(sequential)]
lappend lines [row "clock network" $cells(clock) $power(clock)]
lappend lines [row "cells" $all_cells $total]
lappend lines [format "%-24s %7s %8s %8s %8s %8.3f" "memories (fixed)" "" "" "" "" $fixed]
set grand [expr {1e3 * ([lindex $total 0] + [lindex $total 1] + [lindex $total 2]) + $fixed}]
lappend lines [format "%-24s %7s %8s %8s %8s %8.3f" "total" "" "" "" "" $grand]
lappend lines [format "%-24s %7s %8s %8s %8s %8.3f" "macros with fixed" "" "" "" "" \
  [expr {1e3 * ([lindex $power(macro) 0] + [lindex $power(macro) 1] + [lindex $power(macro) 2]) + $fixed}]]
lappend lines [format "%-24s %7s %8s %8s %s" "SLVT leakage" "" "" "" [milliwatts $slvt_leakage]]
puts [join $lines \n]

# clock network split
# The switching power of a tree net is shared between its wire and its pins by their capacitance.
set wire_switching 0.0
set pin_switching 0.0
foreach {inst switching} $clock_insts {
  set output [lindex [get_pins -quiet -of_objects $inst -filter "direction == output"] 0]
  set net [expr {$output eq "" ? "" : [get_nets -quiet -of_objects $output]}]
  if {$net eq "" || $switching == 0} continue
  set load [$net capacitance $scene max]
  set wire [$net wire_capacitance $scene max]
  if {$load > 0} {
    set wire_switching [expr {$wire_switching + $switching * $wire / $load}]
    set pin_switching [expr {$pin_switching + $switching * ($load - $wire) / $load}]
  }
}

# The sinks' clock pins count with the registers and the memories. Their share is what remains of the internal
# power once every other pin of theirs is held still, at its own duty.
# Every duty is read before any is set, because each setting makes the next reading propagate again.
set still {}
foreach inst $sinks {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $clock_nets [plain [get_full_name $net]]]} continue
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 [expr {$duty eq "" ? 0.5 : $duty}]
}
set sink_power(sequential) 0.0
set sink_power(macro) 0.0
foreach inst $sinks {
  set group [expr {[get_property $inst ref_name] in $kit(macros) ? "macro" : "sequential"}]
  set sink_power($group) [expr {$sink_power($group) + [lindex [sta::instance_power $inst $scene] 0]}]
}
lassign $power(clock) internal switching leakage
lappend lines "" [format "%-40s %8s" "clock network split" mW]
lappend lines [format "%-40s %s" "tree cells, internal" [milliwatts $internal]]
lappend lines [format "%-40s %s" "tree cells, leakage" [milliwatts $leakage]]
lappend lines [format "%-40s %s" "tree nets, wire capacitance" [milliwatts $wire_switching]]
lappend lines [format "%-40s %s" "tree nets, sink and tree pin capacitance" [milliwatts $pin_switching]]
lappend lines [format "%-40s %s" "register clock pins (in registers)" [milliwatts $sink_power(sequential)]]
lappend lines [format "%-40s %s" "memory clock pins (in macros)" [milliwatts $sink_power(macro)]]
puts [join [lrange $lines end-7 end] \n]
if {[info exists ::env(POWER_OUT)]} {
  set out [open $::env(POWER_OUT) w]
  puts $out [join $lines \n]
  close $out
}
