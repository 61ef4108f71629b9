# clock skew at the flip-flops of a final database: for each clock, the spread of the late (SS, with the late
# derate) rising arrivals at the clock pins of its edge-triggered flip-flops, macros and latches left out.
# Run from the project's root with SKEW_BUILD (the build folder) and FLOW_SETTINGS (that build's settings):
#   env SKEW_BUILD=build/dense BUILD_DIR=build/dense FLOW_SETTINGS=flow/dense/settings.tcl \
#     openroad -no_init -no_splash -exit scripts/clock_skew.tcl
set build $::env(SKEW_BUILD)
set input $build/6_final.odb
source flow/scripts/open_routed.tcl
read_parasitics $build/6_final.spef
read_flow_constraints
foreach clk {core_clk pclk} {
  set lo 1e9
  set hi -1e9
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clk] {
    if {![regexp {^(DFF|SDF)} [get_name [[$pin instance] cell]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "no arrival at [get_full_name $pin]"
    }
    incr count
    if {$arrival < $lo} {
      set lo $arrival
      set first [get_full_name $pin]
    }
    if {$arrival > $hi} {
      set hi $arrival
      set last [get_full_name $pin]
    }
  }
  if {$count == 0} {
    error "no flip-flop on $clk"
  }
  puts [format "skew %s: %.1f ps over %d flip-flops (%s at %.1f ps, %s at %.1f ps)" $clk [expr {$hi - $lo}] $count $first $lo $last $hi]
}
