source $::env(FLOW_SETTINGS)
set build $::env(BUILD_DIR)
# the folder of the build's constraints, one file a mode
set constraints [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
file mkdir $build/reports
set_thread_count $kit(threads)

# views
source $kit(platform)/liberty_suppressions.tcl
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
foreach macro $kit(macros) {
  read_liberty $kit(platform)/lib/NLDM/$macro.lib
}
if {[file extension $input] eq ".v"} {
  read_lef $kit(tech_lef)
  foreach lef $kit(cell_lefs) {
    read_lef $lef
  }
  foreach macro $kit(macros) {
    read_lef $kit(platform)/lef/$macro.lef
  }
  read_verilog $input
  link_design $synth(top)
} else {
  read_db $input
}
set_dont_use $kit(dont_use)

# scripts that a settings file adds to a stage, as stage(point), run at the global level
proc run_hooks {stage point} {
  upvar #0 $stage settings
  if {[info exists settings($point)]} {
    foreach script $settings($point) {
      uplevel #0 [list source $script]
    }
  }
}

# parasitics
source $kit(platform)/setRC.tcl
set_layer_rc -layer M8 {*}$kit(m8_rc)
set_layer_rc -layer M9 {*}$kit(m9_rc)

# a constraint that names nothing warns, so any warning while reading fails the stage
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $log line]} {
    error "$sdc: $line"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  if {[string trim $log] ne ""} {
    puts $log
    error "check_setup found unconstrained or unclocked logic"
  }
  # check_setup passes an output port that lost its output delay
  foreach port [all_outputs] {
    set paths [find_timing_paths -to $port -unconstrained]
    if {[llength $paths] && [[lindex $paths 0] is_unconstrained]} {
      error "output [get_full_name $port] is unconstrained"
    }
  }
}

# the specification's typical-corner slew limit at the clock pins of flip-flops, latches and clock gates,
# carried to the slow corner by the last tree's slew ratio
proc check_clock_pin_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::kit(macros)} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set slowest [get_full_name $pin]
    }
  }
  puts [format "clock pin slew at most %.1f ps, at %s" $worst $slowest]
  if {$worst > $::cts(clock_pin_slew)} {
    error [format "clock pin slew %.1f ps at %s over %.1f ps" $worst $slowest $::cts(clock_pin_slew)]
  }
}

# macros sit inside the core and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}

# check_power_grid passes a cell whose supply pins are on no net at all
proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# the port budgets count from the registers' mean clock arrival, which the parasitics move, so a stage that has
# a clock tree reads the constraints once its parasitics are in place, as the sign-off does
proc read_flow_constraints {} {
  read_constraints $::constraints/func.sdc
  # scan_en is left free in the flow so that its tree is buffered and the shift paths are repaired; sign-off holds it by case analysis.
  # It switches only in shift, so it gets the shift budget: 6 ns of the 10 ns period once the tester's 4 ns are taken.
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
  } else {
    set_input_delay 0 -clock core_clk [get_ports scan_en]
  }
  set_max_delay 6000 -from [get_ports scan_en]
}

if {![info exists ::constraints_later] || !$::constraints_later} {
  read_flow_constraints
}
