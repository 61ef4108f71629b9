# the connections of a metal-only ECO (ECO, eco2 by default) on the final database before it: ECO_BASE/6_final.odb in,
# ECO_CONNECTED (a database) and ECO_NETS (the nets to route) out. No cell is added, moved, resized or removed.
# ECO_PATCH and ECO_TAKEN replace the patch and the taken list for the fault tests.
source $::env(FLOW_SETTINGS)
set eco_name [expr {[info exists ::env(ECO)] ? $::env(ECO) : "eco2"}]
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "flow/$eco_name/patch.txt"}]
set taken_file [expr {[info exists ::env(ECO_TAKEN)] ? $::env(ECO_TAKEN) : "flow/$eco_name/taken.txt"}]
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]

# database names escape the brackets of bus bits
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# the patch
set edits {}
set file [open $patch_file]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4} {
    error "$patch_file: unreadable line '$line'"
  }
  lappend edits $line
}
close $file

# the taken list names exactly the spares taken after the patch: those of the release before (ECO_BASE_TAKEN) and
# those that the patch connects, less those that it gives back to their tie nets
set connected {}
set returned {}
foreach spare [lsort -unique [lmap edit $edits {lindex $edit 0}]] {
  if {![string match spare_* $spare]} continue
  set back 1
  foreach edit $edits {
    if {[lindex $edit 0] eq $spare && [lindex $edit 3] ne "-" && ![string match spare_net_* [lindex $edit 3]]} {
      set back 0
    }
  }
  lappend [expr {$back ? "returned" : "connected"}] $spare
}
proc read_list {name} {
  set items {}
  set file [open $name]
  foreach line [split [read $file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend items $line
    }
  }
  close $file
  return $items
}
set patched $connected
if {[info exists ::env(ECO_BASE_TAKEN)]} {
  foreach spare [read_list $::env(ECO_BASE_TAKEN)] {
    if {$spare ni $returned} {
      lappend patched $spare
    }
  }
}
set patched [lsort -unique $patched]
set listed [read_list $taken_file]
if {[lsort $listed] ne $patched} {
  error "$taken_file lists [lsort $listed], and the patch takes $patched"
}

# every pin is found before any is changed
set moves {}
foreach edit $edits {
  lassign $edit inst_name pin_name from_name net_name
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  set from [$iterm getNet]
  set found [expr {$from eq "NULL" ? "-" : [string map {\\ {}} [$from getName]]}]
  if {$found ne $from_name} {
    error "$inst_name/$pin_name is on $found, and the patch expects $from_name"
  }
  if {$net_name eq "-"} {
    lappend moves [list $inst $iterm -]
    continue
  }
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL" && ![string match ${eco_name}_* $net_name]} {
    error "no net $net_name"
  }
  if {$net ne "NULL" && [string match ${eco_name}_* $net_name]} {
    error "net $net_name is in the start database already"
  }
  if {$net ne "NULL" && [$net isSpecial]} {
    error "$net_name is a supply net"
  }
  lappend moves [list $inst $iterm $net_name]
}

# the edits, with the dont_touch flags of the spares and their tie nets lifted for them alone
set touched {}
set flagged {}
foreach move $moves {
  lassign $move inst iterm net_name
  set old [$iterm getNet]
  foreach item [list $inst $old] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend flagged $item
    }
  }
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  if {$net_name eq "-"} {
    continue
  }
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  lappend touched [$net getName]
}
foreach item $flagged {
  $item setDoNotTouch 1
}

# each net that the patch touched is routed again, and one that it leaves without pins is removed with its wire. A net
# left with one pin would need its wire cut back to a stub, which the fix does not do, so it stops the stage.
set routed {}
set removed {}
set file [open $::env(ECO_NETS) w]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    odb::dbNet_destroy $net
    lappend removed $name
    continue
  }
  if {$pins < 2} {
    error "net $name is left with $pins pins"
  }
  puts $file $name
  lappend routed $name
}
close $file
puts "$eco_name: [llength $edits] pins changed on [llength [concat $connected $returned]] spares and [llength [lsort -unique [lmap move $moves {[lindex $move 0] getName}]]] cells, [llength $routed] nets to route"
if {[llength $removed]} {
  puts "$eco_name: [llength $removed] nets left without pins and removed: [join $removed {, }]"
}
write_db $::env(ECO_CONNECTED)
