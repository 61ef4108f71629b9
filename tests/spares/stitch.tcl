# a trial of the fix that takes a spare flip-flop (specification, Spare cells): on a copy of a spare database, SPARE
# (default spare_g07_sdfh_0) joins one of the shortest scan chains between the nearest flip-flop of its clock and that
# flip-flop's successor, its SE on the scan enable and its D left on the low tie. Writes STITCH_OUT (a database) and
# STITCH_NETLIST; connectivity alone, no wire is drawn. With STITCH_UNSTITCHED=1 the spare's output drives its group's
# first inverter instead, a spare taken and left off the chains, which the scan shift check must fail.
source flow/spare/settings.tcl
read_db $::env(STITCH_DB)
set block [ord::get_db_block]
source flow/spare/tree_procs.tcl
set file [open scripts/check_floorplan.tcl]
set text [read $file]
close $file
if {![regexp "\nproc next_on_chain \{(.*?)\n\}\n" $text definition]} {
  error "scripts/check_floorplan.tcl defines no proc next_on_chain"
}
eval $definition

# the flip-flops of a chain, from scan_in to scan_out
proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      error "chain $index forks or ends after [llength $flops] flip-flops"
    }
    lassign [lindex $next 0] kind item
    switch $kind {
      port {return $flops}
      latch {set net [[$item findITerm Q] getNet]}
      flop {
        lappend flops $item
        set net [[$item findITerm QN] getNet]
      }
    }
  }
}

# the shortest chains
set chains {}
for {set index 0} {$index < $floorplan(scan_chains)} {incr index} {
  lappend chains [chain_flops $index]
}
set shortest [tcl::mathfunc::min {*}[lmap flops $chains {llength $flops}]]
puts "chains: [join [lmap flops $chains {llength $flops}] {, }] flip-flops"

# the nearest flip-flop of the spare's clock with a successor on a shortest chain
set spare [$block findInst [expr {[info exists ::env(SPARE)] ? $::env(SPARE) : "spare_g07_sdfh_0"}]]
if {$spare eq "NULL"} {
  error "no spare flip-flop"
}
set clock [clock_source [[$spare findITerm CLK] getNet]]
lassign [inst_centre $spare] sx sy
set best ""
set index 0
foreach flops $chains {
  if {[llength $flops] == $shortest} {
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set flop [lindex $flops $position]
      set next [lindex $flops [expr {$position + 1}]]
      if {[clock_source [[$flop findITerm CLK] getNet]] ne $clock || [clock_source [[$next findITerm CLK] getNet]] ne $clock} continue
      lassign [inst_centre $flop] fx fy
      set distance [expr {abs($fx - $sx) + abs($fy - $sy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen [list $index $flop $next]
      }
    }
  }
  incr index
}
if {$best eq ""} {
  error "no flip-flop of $clock on a shortest chain"
}
lassign $chosen chain flop next
puts [format "%s into chain %d after %s, %.1f um away, before %s" [$spare getName] $chain [$flop getName] [expr {$best / 1000.0}] [$next getName]]

# the stitch, or the use without it, the tie nets' flags taken off for the edit
foreach net [$block getNets] {
  if {[string match spare_net_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
$spare setDoNotTouch 0
if {[info exists ::env(STITCH_UNSTITCHED)] && $::env(STITCH_UNSTITCHED) eq "1"} {
  set load [$block findInst [regsub {_sdfh_[0-9]+$} [$spare getName] _inv_0]]
  $load setDoNotTouch 0
  [$load findITerm A] disconnect
  set used [odb::dbNet_create $block spare_used]
  [$spare findITerm QN] connect $used
  [$load findITerm A] connect $used
  $load setDoNotTouch 1
  $spare setDoNotTouch 1
  write_db $::env(STITCH_OUT)
  write_verilog $::env(STITCH_NETLIST)
  exit
}
set se [[$flop findITerm SE] getNet]
set si [[$next findITerm SI] getNet]
foreach pin {SE SI} {
  [$spare findITerm $pin] disconnect
}
[$spare findITerm SE] connect $se
[$spare findITerm SI] connect $si
[$next findITerm SI] disconnect
set stitch [odb::dbNet_create $block spare_stitch_$chain]
[$spare findITerm QN] connect $stitch
[$next findITerm SI] connect $stitch
foreach net [$block getNets] {
  if {[string match spare_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
$spare setDoNotTouch 1
write_db $::env(STITCH_OUT)
write_verilog $::env(STITCH_NETLIST)
