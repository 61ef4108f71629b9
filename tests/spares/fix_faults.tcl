# a fix on a copy of a spare database for tests/spares/fix_faults.sh, FAULT_DB in and FAULT_OUT out: spare_g08_nand2_0
# takes its A from group g07's low tie, and the flip-flops of groups g01 and g02 at the west edge take D from their
# own group's high tie, which leaves flip-flops there beyond the reach of the spare flip-flops left
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set names {spare_g08_nand2_0 spare_g01_sdfh_0 spare_g01_sdfh_1 spare_g02_sdfh_0 spare_g02_sdfh_1}
foreach name [concat $names spare_net_g07_tielo spare_net_g01_tiehi spare_net_g02_tiehi] {
  if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
    error "$::env(FAULT_DB) has no $name"
  }
}

# the database refuses edits of a dont_touch cell or net, so the flags come off for the edit and go back after it
foreach net [$block getNets] {
  if {[string match spare_net_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach name $names {
  [$block findInst $name] setDoNotTouch 0
}

set moves {
  spare_g08_nand2_0 A spare_net_g07_tielo
  spare_g01_sdfh_0 D spare_net_g01_tiehi
  spare_g01_sdfh_1 D spare_net_g01_tiehi
  spare_g02_sdfh_0 D spare_net_g02_tiehi
  spare_g02_sdfh_1 D spare_net_g02_tiehi
}
foreach {name pin net} $moves {
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net]
}

foreach net [$block getNets] {
  if {[string match spare_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach name $names {
  [$block findInst $name] setDoNotTouch 1
}
write_db $::env(FAULT_OUT)
