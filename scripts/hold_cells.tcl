# hold-fix cells of one database by the names the flow gives them, split into scan links and functional paths
if {![info exists ::env(FLOW_SETTINGS)]} {
  set ::env(FLOW_SETTINGS) flow/settings.tcl
}
source $::env(FLOW_SETTINGS)
set_thread_count 4

# repair_timing -hold names its buffers hold<n> in every stage, and eco.tcl inserts its own as eco_hold
set names {hold {^hold\d+$} eco_hold {^eco_hold}}
if {[info exists ::env(HOLD_NAMES)]} {
  set names $::env(HOLD_NAMES)
}

suppress_message STA 1212
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
if {![file readable $::env(HOLD_DB)] || [catch {read_db $::env(HOLD_DB)} message]} {
  error "cannot read $::env(HOLD_DB)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(HOLD_DB) holds no block"
}
set micron [$block getDbUnitsPerMicron]

proc is_buffer {master} {
  set name [$master getName]
  if {![info exists ::buffer($name)]} {
    set cells [get_lib_cells -quiet */$name]
    set ::buffer($name) [expr {[llength $cells] > 0 && [[lindex $cells 0] is_buffer]}]
  }
  return $::buffer($name)
}

# the ends of the buffer chain behind an instance: scan when a load is the SI pin of a scan flip-flop,
# the D pin of a lockup latch or a scan_out port, functional for any other load
proc ends {inst} {
  set name [$inst getName]
  if {[info exists ::ends($name)]} {
    return $::ends($name)
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[is_buffer [$next getMaster]]} {
        lappend found {*}[ends $next]
      } elseif {[[$load getMTerm] getName] eq "SI" || ([string match scan_lockup_* [$next getName]] && [[$load getMTerm] getName] eq "D")} {
        lappend found scan
      } else {
        lappend found functional
      }
    }
    foreach port [$net getBTerms] {
      lappend found [expr {[string match scan_out* [$port getName]] ? "scan" : "functional"}]
    }
  }
  set ::ends($name) [lsort -unique $found]
  return $::ends($name)
}

# match and check the names
foreach {prefix pattern} $names {
  set cells($prefix) {}
}
set wrong {}
foreach inst [$block getInsts] {
  foreach {prefix pattern} $names {
    if {[regexp $pattern [$inst getName]]} {
      if {![is_buffer [$inst getMaster]]} {
        lappend wrong "[$inst getName] ([[$inst getMaster] getName])"
      }
      lappend cells($prefix) $inst
      break
    }
  }
}
if {[llength $wrong]} {
  error "[llength $wrong] cells named as hold-fix cells are no buffer or delay cell: [join [lrange $wrong 0 4] {, }]"
}

# classify
set lines [list "hold-fix cells of $::env(HOLD_DB)" ""]
lappend lines [format "%-10s %8s %10s %8s %10s %10s %12s %8s %8s" prefix cells area_um2 scan scan_um2 functional function_um2 both unloaded]
foreach kind {cells scan functional both unloaded} {
  set total($kind) 0
  set total(${kind}_area) 0.0
}
foreach {prefix pattern} $names {
  foreach kind {cells scan functional both unloaded} {
    set count($kind) 0
    set area(${kind}) 0.0
  }
  foreach inst $cells($prefix) {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr masters([$master getName])
    set found [ends $inst]
    if {$found eq {}} {
      set kinds {unloaded functional}
    } elseif {$found eq "scan"} {
      set kinds scan
    } elseif {"scan" in $found} {
      set kinds {both functional}
    } else {
      set kinds functional
    }
    foreach kind [list cells {*}$kinds] {
      incr count($kind)
      set area($kind) [expr {$area($kind) + $size}]
      incr total($kind)
      set total(${kind}_area) [expr {$total(${kind}_area) + $size}]
    }
  }
  lappend lines [format "%-10s %8d %10.2f %8d %10.2f %10d %12.2f %8d %8d" $prefix $count(cells) $area(cells) \
    $count(scan) $area(scan) $count(functional) $area(functional) $count(both) $count(unloaded)]
}
lappend lines [format "%-10s %8d %10.2f %8d %10.2f %10d %12.2f %8d %8d" total $total(cells) $total(cells_area) \
  $total(scan) $total(scan_area) $total(functional) $total(functional_area) $total(both) $total(unloaded)]
lappend lines "" "functional counts every cell with a load off the scan path, so it includes the 'both' column"
lappend lines "" "masters:"
foreach master [lsort [array names masters]] {
  lappend lines [format "  %-24s %8d" $master $masters($master)]
}

puts [join $lines \n]
if {[info exists ::env(HOLD_OUT)]} {
  set out [open $::env(HOLD_OUT) w]
  puts $out [join $lines \n]
  close $out
}

# a target, where one is given
if {[info exists ::env(HOLD_LIMIT)]} {
  if {![string is integer -strict $::env(HOLD_LIMIT)]} {
    error "HOLD_LIMIT must be a whole number of cells"
  }
  if {$total(cells) > $::env(HOLD_LIMIT)} {
    puts "hold-fix cells: $total(cells), over the target of $::env(HOLD_LIMIT)"
    exit 1
  }
  puts "hold-fix cells: $total(cells), within the target of $::env(HOLD_LIMIT)"
}
