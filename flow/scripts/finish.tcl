set ::clock_tree_built 1
set ::constraints_later 1
set input $::env(BUILD_DIR)/5_eco.odb
source flow/scripts/open.tcl
set_thread_count $finish(threads)
set reports $build/reports

# the ECO stage renamed nets that clash with an instance's name; a database from elsewhere gets the same
source flow/scripts/names.tcl
rename_clashing_nets

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# stream
# KLayout resolves the LEF paths of a technology file from the folder of the DEF that it reads,
# and a wrong path loses the vias with a warning only, so the paths are written relative to the build folder
set lefs [concat [list $kit(tech_lef)] $kit(cell_lefs) [lmap macro $kit(macros) {string cat $kit(platform)/lef/$macro.lef}]]
set technology [exec cat $kit(platform)/KLayout/asap7.lyt]
set entries ""
foreach lef $lefs {
  append entries "<lef-files>[exec realpath --relative-to=$build $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set file [open $build/klayout.lyt w]
puts -nonewline $file $technology
close $file

file delete -force $build/6_final.gds
set ::env(GDS_ALLOW_EMPTY) $finish(empty_cells)
exec klayout -zz -rd design_name=$synth(top) -rd in_def=$build/6_final.def -rd in_files=[join $finish(cell_gds)] \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build/6_final.gds]} {
  error "klayout wrote no $build/6_final.gds"
}

# extracted timing in functional mode; the database, DEF and GDS are written above, since extraction drops
# the router's patch metal from the database in memory
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]
set summary $reports/final_summary.txt
report_design_area > $summary
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  exec echo [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $corner {*}$figures] >> $summary
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 > $reports/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 > $reports/final_hold_$corner.txt
}
report_clock_skew -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
puts [exec cat $summary]
