# slack at every register and slew at every cell input pin over 100 ps (in the SDC's ps), on global-route estimates or on extracted parasitics
# of one routed database, so that the route stage's repair margins can be set from the difference
set ::clock_tree_built 1
set ::constraints_later 1
set input $::env(GAP_DB)
source flow/scripts/open.tcl
set_thread_count 4

if {$::env(GAP_PARASITICS) eq "estimate"} {
  set_routing_layers -signal $place(route_min_layer)-$place(route_max_layer) -clock $place(clock_min_layer)-$place(route_max_layer)
  set_global_routing_layer_adjustment $place(route_min_layer)-$place(route_max_layer) $place(layer_adjustment)
  global_route
  estimate_parasitics -global_routing
} else {
  source flow/scripts/names.tcl
  rename_clashing_nets
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(GAP_PARASITICS)
  }
}
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]

set out [open $::env(GAP_OUT) w]
foreach pin [all_registers -data_pins] {
  puts $out [format "slack %s %.2f %.2f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 100} {
      puts $out [format "slew %s %.2f" [get_full_name $pin] $slew]
    }
  }
}
close $out
