# the tree stage's macro_walls, across_wall and inst_centre, and the placement stage's clock_source, taken from their
# scripts so that a spare trial and the spare check judge walls and clocks as the flow does
foreach {script names} {flow/scripts/cts.tcl {macro_walls across_wall inst_centre} flow/scripts/place.tcl clock_source} {
  set file [open $script]
  set text [read $file]
  close $file
  foreach name $names {
    if {![regexp "\nproc $name \{(.*?)\n\}\n" $text definition]} {
      error "$script defines no proc $name"
    }
    eval $definition
  }
}
