source flow/settings.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
if {$corner ni {slow fast}} {
  error "VIEW_CORNER must be slow or fast, not $corner"
}
set views $build/views
file mkdir $views
set_thread_count 3

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
}

# inputs
foreach name {6_final.odb 6_final.spef 6_final.v 6_final.gds} {
  require $build/$name
}

# a failed run leaves no earlier view behind
if {$corner eq "slow"} {
  set outputs [lmap suffix {.gds .lef .v .spef} {string cat $synth(top) $suffix}]
} else {
  set outputs {}
}
lappend outputs $synth(top)_$corner.lib
foreach name $outputs {
  file delete -force $views/$name
}

# one corner
# with both corners loaded the fast model takes the slow clock to output and hides hold misses, so each corner gets a session of its own.
source $kit(platform)/liberty_suppressions.tcl
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
foreach macro $kit(macros) {
  read_liberty $kit(platform)/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# model constraints
# the driving cell is dropped so that the input arcs start at the pins and the driver at the top is not counted twice
set model_sdc $build/views_func.sdc
exec sed {/^set_driving_cell /d} constraints/func.sdc > $model_sdc
set removed [expr {[llength [split [exec cat constraints/func.sdc] \n]] - [llength [split [exec cat $model_sdc] \n]]}]
if {$removed != 1} {
  error "expected one set_driving_cell line in constraints/func.sdc, removed $removed"
}
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $model_sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  error "$model_sdc: $message"
}
if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $log line]} {
  error "$model_sdc: $line"
}
set_propagated_clock [all_clocks]

# timing model
set model $views/$synth(top)_$corner.lib
write_timing_model -library_name $synth(top)_$corner -cell_name $synth(top) $model
require $model

# shared views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$synth(top).lef
  file copy -force $build/6_final.gds $views/$synth(top).gds
  file copy -force $build/6_final.v $views/$synth(top).v
  file copy -force $build/6_final.spef $views/$synth(top).spef
}

foreach name $outputs {
  require $views/$name
}
