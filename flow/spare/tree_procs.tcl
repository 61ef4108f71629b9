# the tree stage's macro_walls, across_wall and inst_centre, taken from its script so that a spare trial and the
# spare check judge walls as the spare stage does
set file [open flow/scripts/cts.tcl]
set cts_script [read $file]
close $file
foreach name {macro_walls across_wall inst_centre} {
  if {![regexp "\nproc $name \{(.*?)\n\}\n" $cts_script definition]} {
    error "flow/scripts/cts.tcl defines no proc $name"
  }
  eval $definition
}
