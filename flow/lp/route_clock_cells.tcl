# clock cells and clock sinks stay where the tree stage put them
# the legalization after hold repair otherwise moves them beside the new cells, and the rerouted leaf wires
# moved clock arrivals enough to take 12.7 ps from a repaired path
set locked_clock_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      incr locked_clock_cells
      break
    }
  }
}
puts "clock cells and sinks locked: $locked_clock_cells"
