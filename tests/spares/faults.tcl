# a copy of a spare database with one fault, FAULT_NAME, for tests/spares/faults.sh: FAULT_DB in, FAULT_DIR out
read_db $::env(FAULT_DB)
proc fault {name script} {
  if {$name ne $::env(FAULT_NAME)} {
    return
  }
  set block [ord::get_db_block]
  set inst [$block findInst spare_g07_inv_0]
  set other [$block findInst spare_g07_nand2_1]
  if {$inst eq "NULL" || $other eq "NULL"} {
    error "$::env(FAULT_DB) has no spare_g07_inv_0 or spare_g07_nand2_1"
  }
  # the database refuses edits of a dont_touch cell or net, so the flags come off for the fault and go back after it
  $inst setDoNotTouch 0
  $other setDoNotTouch 0
  foreach net [$block getNets] {
    if {[string match spare_net_g07_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  eval $script
  if {$name ne "touchable"} {
    $inst setDoNotTouch 1
  }
  $other setDoNotTouch 1
  foreach net [$block getNets] {
    if {[string match spare_net_g07_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  write_db $::env(FAULT_DIR)/$name.odb
}

fault cut {
  [$other findITerm A] disconnect
}
fault moved {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 54}] $y
  $inst setPlacementStatus FIRM
}
fault load {
  set net [odb::dbNet_create $block fault_load]
  [$inst findITerm Y] connect $net
  [$other findITerm A] disconnect
  [$other findITerm A] connect $net
}
fault resized {
  $inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
}
fault touchable {
  $inst setDoNotTouch 0
}
