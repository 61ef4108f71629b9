# usage: FLOW_SETTINGS=... CONGESTION_DB=build/dense/4_cts.odb CONGESTION_OUT=dir openroad -no_init -exit scripts/congestion_map.tcl
# Global route of a placed database with the flow's layers and adjustment, its guides written for
# scripts/congestion_picture.py
source $::env(FLOW_SETTINGS)
set_thread_count 4
read_db $::env(CONGESTION_DB)
file mkdir $::env(CONGESTION_OUT)
set_routing_layers -signal $place(route_min_layer)-$place(route_max_layer) -clock $place(clock_min_layer)-$place(route_max_layer)
set_global_routing_layer_adjustment $place(route_min_layer)-$place(route_max_layer) $place(layer_adjustment)
global_route -congestion_report_file $::env(CONGESTION_OUT)/congestion.rpt -verbose
write_guides $::env(CONGESTION_OUT)/route.guide

# pitch and direction of each routing layer, the die, the macros and the keep-out
set out [open $::env(CONGESTION_OUT)/layers.txt w]
set die [[ord::get_db_block] getDieArea]
puts $out "die [$die xMax] [$die yMax]"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  puts $out "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
