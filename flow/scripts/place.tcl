set input $::env(BUILD_DIR)/2_2_pdn.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]

# global placement
set_routing_layers -signal $place(route_min_layer)-$place(route_max_layer) -clock $place(clock_min_layer)-$place(route_max_layer)
set_global_routing_layer_adjustment $place(route_min_layer)-$place(route_max_layer) $place(layer_adjustment)
run_hooks place before_global
global_placement -timing_driven -density $place(density)
run_hooks place after_global

# scan chains
# the core_clk flops are cut into bands from south to north, and each band is walked from west to east in narrow
# columns, up one column and down the next, so that every hop stays short. The pclk flops sit at the south edge,
# so they open chain 0 and hand over to its core_clk band through a lockup latch on pclk.
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc serpentine {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int($x / [ord::microns_to_dbu $column_width])}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
proc lockup_latch {index flop} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::place(lockup_latch)] "scan_lockup_$index"]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [[$flop findITerm QN] getNet]
  [$latch findITerm Q] connect [odb::dbNet_create $block "scan_lockup_$index"]
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}
proc stitch {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous [$scan_in getNet]
  set clock ""
  foreach flop $flops {
    set flop_clock [clock_source [[$flop findITerm CLK] getNet]]
    if {$clock ne "" && $flop_clock ne $clock} {
      set previous [[[lockup_latch $index $last] findITerm Q] getNet]
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set clock $flop_clock
    set last $flop
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  # the tied-off output and its buffer lose their last load
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set inst [[lindex [$old getITerms] 0] getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
  }
}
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
set by_height [lmap item [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [$flop getLocation] 1] $flop}]] {lindex $item 1}]
set start 0
for {set chain 0} {$chain < $floorplan(scan_chains)} {incr chain} {
  set length [expr {($total + $chain) / $floorplan(scan_chains)}]
  set flops {}
  if {$chain == 0} {
    set flops [serpentine $apb_flops $place(scan_column)]
    set length [expr {$length - [llength $apb_flops]}]
  }
  set band [lrange $by_height $start [expr {$start + $length - 1}]]
  incr start $length
  stitch $chain [concat $flops [serpentine $band $place(scan_column)]]
  puts "scan chain $chain: [expr {[llength $flops] + [llength $band]}] flops"
}
if {$start != [llength $core_flops]} {
  error "scan chains hold $start of [llength $core_flops] core_clk flops"
}

# ports
buffer_ports

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
global_connect
check_placement -verbose
check_macros
check_constraints
check_supplies

write_db $build/3_place.odb

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_worst_slack -max -digits 1 > $reports/place_summary.txt
report_tns -digits 1 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
set summary [open $reports/place_summary.txt a]
puts $summary "slack ps, stages, startpoint, endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set stages 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  puts $summary [format "%.1f %d %s %s" [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
puts [exec cat $reports/place_summary.txt]

# picture
write_def $build/3_place.def
set lefs [concat $kit(cell_lefs) [lmap macro $kit(macros) {string cat $kit(platform)/lef/$macro.lef}]]
exec klayout -zz -r flow/scripts/picture.py -rd layout=$build/3_place.def -rd picture=$build/3_place.png -rd lefs=$lefs

# congestion
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
