source $::env(FLOW_SETTINGS)
set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set sdc [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]/$mode.sdc
set output $build/views/$synth(top)_$mode.sdc
file delete -force $output
if {![file isfile $build/6_final.odb]} {
  error "$build/6_final.odb is missing"
}

source $kit(platform)/liberty_suppressions.tcl
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
foreach macro $kit(macros) {
  read_liberty $kit(platform)/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb

# the committed constraints use the sign-off's port budget procedures, so the hand-off copy is written back by the
# timer, with every port delay resolved against a register clock pin of the built tree
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  error "$sdc: $message"
}
if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $log line]} {
  error "$sdc: $line"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output
if {![file isfile $output] || [file size $output] == 0} {
  error "$output is missing or empty"
}
