# ECO 2's connections on release 1.5's final database: ECO_BASE/6_final.odb in, ECO_CONNECTED (a database) and
# ECO_NETS (the nets to route) out. No cell is added, moved, resized or removed. ECO_PATCH and ECO_TAKEN replace
# the patch and the taken list for the fault tests.
source $::env(FLOW_SETTINGS)
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "flow/eco2/patch.txt"}]
set taken_file [expr {[info exists ::env(ECO_TAKEN)] ? $::env(ECO_TAKEN) : "flow/eco2/taken.txt"}]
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

# the taken list names exactly the spares of the patch
set patched {}
foreach edit $edits {
  if {[string match spare_* [lindex $edit 0]]} {
    lappend patched [lindex $edit 0]
  }
}
set patched [lsort -unique $patched]
set listed {}
set file [open $taken_file]
foreach line [split [read $file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend listed $line
  }
}
close $file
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
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL" && ![string match eco2_* $net_name]} {
    error "no net $net_name"
  }
  if {$net ne "NULL" && [string match eco2_* $net_name]} {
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
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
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
  $iterm connect $net
  lappend touched [$net getName]
}
foreach item $flagged {
  $item setDoNotTouch 1
}

# each net that the patch touched is routed again. A net left with fewer than two pins would need its wire cut back to
# a stub, which this fix does not do, so it stops the stage.
set routed {}
set file [open $::env(ECO_NETS) w]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    error "net $name is left with $pins pins"
  }
  puts $file $name
  lappend routed $name
}
close $file
puts "eco2: [llength $edits] pins changed on [llength $patched] spares and [llength [lsort -unique [lmap move $moves {[lindex $move 0] getName}]]] cells, [llength $routed] nets to route"
write_db $::env(ECO_CONNECTED)
