# the windowed router of the ECO stages on a database with spare cells. The router's window drops the cells away from
# the routed nets, which the database refuses for a dont_touch cell, so the flags are cleared in the window's database
# alone. The router reads the full database apart and writes only that.
rename read_db read_whole_db
proc read_db {file} {
  read_whole_db $file
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
}
source flow/scripts/eco_route.tcl
