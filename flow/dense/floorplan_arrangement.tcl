# fwd_engine_dense: the arrangement of the specification's section Dense derivative, in place of release 1.0's.
# The emission macros stay flush with the north edge one column in from the west and east edges, and the
# transition macros move to the south-west and south-east corners, so that no transition macro stands under an
# emission macro but for a corner of 13 um. The previous-row macros stay stacked on the centre line.
proc place_memories {} {
  global floorplan margin width height
  lassign [size_of u_emit0] emit_width emit_height
  lassign [size_of u_trans0] trans_width
  place_memory u_trans0 $margin $margin MY
  place_memory u_trans1 [expr {$margin + $width - $trans_width}] $margin R0
  set west_edge [expr {$margin + $floorplan(west_column) + $floorplan(macro_halo)}]
  set east_edge [expr {$margin + $width - $floorplan(east_column) - $floorplan(macro_halo)}]
  place_memory u_emit0 $west_edge [expr {$margin + $height - $emit_height}] MY
  place_memory u_emit1 [expr {$east_edge - $emit_width}] [expr {$margin + $height - $emit_height}] R0
  place_previous_row
}

# release 1.0's ports on the same edges in the same order and spacing, each edge's ports moved as one block by whole
# track pitches: the west and east ones keep their distance from the north edge, the south ones their distance
# from the centre line
proc place_ports {} {
  global release_ports
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  lassign $release_ports(die) old_width old_height
  set pitch_y [[$tech findLayer M4] getPitchY]
  set pitch_x [[$tech findLayer M5] getPitchX]
  set dy [expr {-round(double($old_height - [$die yMax]) / $pitch_y) * $pitch_y}]
  set dx [expr {-round(double($old_width - [$die xMax]) / 2 / $pitch_x) * $pitch_x}]
  set placed 0
  foreach row $release_ports(pins) {
    lassign $row name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "release 1.0's port $name is not in the netlist"
    }
    if {$x1 == 0} {
      set box [list 0 [expr {$y1 + $dy}] [expr {$x2 - $x1}] [expr {$y2 + $dy}]]
    } elseif {$x2 == $old_width} {
      set box [list [expr {[$die xMax] - ($x2 - $x1)}] [expr {$y1 + $dy}] [$die xMax] [expr {$y2 + $dy}]]
    } elseif {$y1 == 0} {
      set box [list [expr {$x1 + $dx}] 0 [expr {$x2 + $dx}] [expr {$y2 - $y1}]]
    } else {
      error "release 1.0's port $name is on no west, east or south edge"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
    incr placed
  }
  if {$placed != [llength [$block getBTerms]]} {
    error "$placed of [llength [$block getBTerms]] ports placed"
  }
  puts [format "ports moved by %.3f um on the west and east edges and %.3f um on the south edge" \
    [ord::dbu_to_microns $dy] [ord::dbu_to_microns $dx]]
}
