set ::clock_tree_built 1
set ::constraints_later 1
set input $::env(FINISH_INPUT)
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
  -rd merge_script=$::env(FLOW_HOME)/util/def2stream.py -r flow/scripts/stream.py >@ stdout 2>@ stderr
if {![file exists $build/6_final.gds]} {
  error "klayout wrote no $build/6_final.gds"
}

# undated headers
set file [open $build/6_final.gds rb]
set fields [binary scan [read $file 34] x6x2SS12 record date]
close $file
if {$fields != 2 || $record != 0x0102 || [lsort -unique $date] ne "0"} {
  error "$build/6_final.gds: the library header is dated or missing"
}

# extracted timing in functional mode; the database, DEF and GDS are written above, since extraction drops
# the router's patch metal from the database in memory
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules

# write_spef dates the header with the time of the run, so the date is left empty to let a rebuild match byte for byte
write_spef $build/6_final_dated.spef
set dated [open $build/6_final_dated.spef rb]
set spef [open $build/6_final.spef wb]
set header 0
set line ""
while {$header < 20 && [gets $dated line] >= 0} {
  incr header
  if {[string match {\*DATE *} $line]} {
    puts $spef {*DATE ""}
    break
  }
  puts $spef $line
}
if {![string match {\*DATE *} $line]} {
  error "no *DATE line in the header of $build/6_final_dated.spef"
}
fcopy $dated $spef
close $dated
close $spef
file delete $build/6_final_dated.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]
set summary $reports/final_summary.txt
file delete -force $summary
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
