# load.tcl reads one view of each library, so every read here also gives the fast corner its view
define_corners slow fast
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  set fast [string map {_SS_nldm _FF_nldm} $file]
  if {$fast ne $file && $fast ni $::kit(fast_libs)} {
    error "no fast view of $file in the settings"
  }
  read_liberty_corner -corner slow $file
  read_liberty_corner -corner fast $fast
}
source flow/scripts/load.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
