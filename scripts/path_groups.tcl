# failing setup paths of a database at SS in functional mode, one path per endpoint, grouped by where they start
# and end, with a slack histogram and the worst paths' lines. Run from the project's root:
#   env PATHS_DB=build/fast/3_place.odb BUILD_DIR=build/fast FLOW_SETTINGS=flow/fast/settings.tcl \
#     FLOW_CONSTRAINTS=constraints/fast PATHS_OUT=report.txt openroad -no_init -no_splash -exit scripts/path_groups.tcl
# A placed database (no clock tree) is timed on placement estimates with ideal clocks, as the placement stage reports
# it; a database with a tree on global-route estimates (PATHS_ROUTE=1) or on its extraction (PATHS_SPEF).
# PATHS_LIMIT (ps, default 0) is the slack under which an endpoint counts.
set input $::env(PATHS_DB)
set out $::env(PATHS_OUT)
set limit [expr {[info exists ::env(PATHS_LIMIT)] ? $::env(PATHS_LIMIT) : 0}]
if {[info exists ::env(PATHS_SPEF)] || [info exists ::env(PATHS_ROUTE)]} {
  source flow/scripts/open_routed.tcl
  if {[info exists ::env(PATHS_SPEF)]} {
    read_parasitics $::env(PATHS_SPEF)
  } else {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  read_flow_constraints
  set basis [expr {[info exists ::env(PATHS_SPEF)] ? "extraction $::env(PATHS_SPEF)" : "global-route estimates"}]
} else {
  source flow/scripts/open.tcl
  estimate_parasitics -placement
  set basis "placement estimates"
}
set_case_analysis 0 [get_ports scan_en]
set period [get_property [get_clocks core_clk] period]

proc unit_of {name} {
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}
# a path end: port, memory, clock gate or flip-flop, with its unit
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [$pin instance]
  set cell [get_name [$inst cell]]
  if {$cell in $::kit(macros)} {
    return "[unit_of [get_full_name $inst]] memory"
  }
  if {[string match ICG* $cell]} {
    return "[unit_of [get_full_name $inst]] clock gate"
  }
  return "[unit_of [get_full_name $inst]] register"
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack -slack_max [expr {$limit}]]
set groups {}
set histogram {}
set lines {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  # stages, and the largest fanout that the path passes
  set stages 0
  set widest 0
  set widest_net ""
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
      set net [get_nets -of_objects $pin]
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      if {$fanout > $widest} {
        set widest $fanout
        set widest_net [get_full_name $net]
      }
    }
  }
  set key "[end_kind $start] -> [end_kind $end]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 [get_full_name $start] [get_full_name $end] $stages $widest $widest_net]
  }
  dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
  set bin [expr {int(floor($slack / 20.0)) * 20}]
  dict incr histogram $bin
  if {[llength $lines] < 40} {
    lappend lines [format "%7.1f %3d %4d %s %s (widest net %s)" $slack $stages $widest [get_full_name $start] [get_full_name $end] $widest_net]
  }
}

set file [open $out w]
puts $file "database $input, SS, functional mode, $basis, core_clk period [format %.0f $period] ps"
puts $file "endpoints with setup slack under $limit ps: [llength $paths]; worst [format %.1f [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]] ps; total [format %.1f [tcl::mathop::+ 0 {*}[lmap p $paths {get_property $p slack}]]] ps"
puts $file ""
puts $file "groups by start and end: worst slack ps, endpoints, worst path's start, end, stages, widest fanout and its net"
foreach {key value} $groups {
  lassign $value worst count start end stages widest net
  puts $file [format "%-48s %7.1f %6d  %s -> %s, %d stages, fanout %d on %s" $key $worst $count $start $end $stages $widest $net]
}
puts $file ""
puts $file "histogram of endpoint slack, 20 ps bins: bin start ps, endpoints"
foreach bin [lsort -integer [dict keys $histogram]] {
  puts $file [format "%6d %6d %s" $bin [dict get $histogram $bin] [string repeat # [expr {min(60, ([dict get $histogram $bin] + 9) / 10)}]]]
}
puts $file ""
puts $file "worst paths: slack ps, stages, widest fanout, start, end"
puts $file [join $lines \n]
close $file
puts [exec cat $out]
