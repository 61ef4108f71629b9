# fill and decap cells removed under new cells
# the caller refills the gaps with filler_placement $route(fill) and connects the new cells' supplies with
# global_connect once every cell is placed
set eco_removed_fill {}

proc eco_is_fill {master} {
  set name [$master getName]
  if {[info exists ::route(fill)]} {
    return [expr {$name in $::route(fill)}]
  }
  expr {[$master isFiller] || [string match DECAP* $name]}
}

# mean of the placed pins on the instance's signal nets, in dbu
proc eco_pin_mean {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# a master box placed at x y in a row of the given orientation
proc eco_place_box {box x y width height orient} {
  lassign $box x1 y1 x2 y2
  switch $orient {
    R0 {
      list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
    MX {
      list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]
    }
    MY {
      list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]
    }
    R180 {
      list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]
    }
    default {
      error "eco_place: row orientation $orient is not handled"
    }
  }
}

proc eco_overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# metal and via shapes of a wire as {layer x1 y1 x2 y2 tag}, segments and patch metal first, then the via
# boxes tagged via:N with one number a via and patch metal tagged patch; and the wire's records, for comparing two copies of it
proc eco_wire_shapes {wire} {
  set shapes {}
  set vias {}
  set records {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set points [dict create]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode {
      0 - 1 - 2 {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set previous {}
        if {$opcode != 0 && [dict exists $points [$decoder getJunctionValue]]} {
          set previous [dict get $points [$decoder getJunctionValue]]
        }
        lappend records $opcode [$layer getName]
      }
      4 - 5 {
        if {$opcode == 4} {
          set point [$decoder getPoint]
          lassign $point x y
          set extension $half
        } else {
          set point [$decoder getPoint_ext]
          lassign $point x y extension
        }
        if {[llength $previous] == 3} {
          lassign $previous px py previous_extension
          if {$px <= $x && $py <= $y} {
            set low [list $px $py $previous_extension]
            set high [list $x $y $extension]
          } else {
            set low [list $x $y $extension]
            set high [list $px $py $previous_extension]
          }
          lassign $low low_x low_y low_extension
          lassign $high high_x high_y high_extension
          if {$py == $y} {
            lappend shapes [list [$layer getName] [expr {$low_x - $low_extension}] [expr {$y - $half}] [expr {$high_x + $high_extension}] [expr {$y + $half}] ""]
          } else {
            lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$low_y - $low_extension}] [expr {$x + $half}] [expr {$high_y + $high_extension}] ""]
          }
        }
        set previous [list $x $y $extension]
        dict set points [$decoder getJunctionId] $previous
        lappend records $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        lappend vias [list $via $x $y]
        set layer [expr {[[$via getTopLayer] getName] eq [$layer getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
        set half [expr {[$layer getWidth] / 2}]
        set previous [list $x $y $half]
        dict set points [$decoder getJunctionId] $previous
        lappend records [$via getName]
      }
      8 {
        # dbWire getShape gives an empty box for patch metal, and the decoder's getRect cannot be called
        # from Tcl, so the patch's offsets from the last point are read from its record (opcode 14) and
        # the three operands after it
        set record [$decoder getJunctionId]
        if {([$wire getOpcode $record] & 31) != 14} {
          error "[[$wire getNet] getName]: wire record $record is not a patch"
        }
        set offsets [lmap index {0 1 2 3} {$wire getData [expr {$record + $index}]}]
        lassign $previous x y
        lassign $offsets x1 y1 x2 y2
        lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] patch]
        lappend records $opcode $offsets
      }
      default {
        lappend records $opcode
      }
    }
  }
  set count 0
  foreach item $vias {
    lassign $item via x y
    incr count
    foreach box [$via getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via:$count]
    }
  }
  list $shapes $records
}

# a location in targets ({x y} in um, by instance name) replaces the mean of the pins
proc eco_place {instances {targets {}} {radius 20.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($radius * $dbu)}]
  set pin_layers {M1 V1 M2}
  # M2 spacing around each pin, so that a wire next to a pin counts as over it
  set clearance [[[ord::get_db_tech] findLayer M2] getSpacing]

  # rows by height, all of one site
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    lappend rows [list $y $x [$site getWidth] [$row getSiteCount] [$row getOrient] [$site getHeight]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [lindex $rows 0 5]
  set row_base [lindex $rows 0 0]

  # cells in each row, fill and decap apart
  set occupied [dict create]
  set fills [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $row_base) / $row_height}]
    set last [expr {([$box yMax] - 1 - $row_base) / $row_height}]
    set fill [eco_is_fill [$inst getMaster]]
    for {set index $first} {$index <= $last} {incr index} {
      if {$fill} {
        dict lappend fills $index [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend occupied $index [list [$box xMin] [$box xMax]]
      }
    }
  }

  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # routed nets by the extent of their pins, decoded on demand
  # a detour of more than the margin outside the pins' box would go unseen
  set margin [expr {5 * $dbu}]
  set bin [expr {10 * $dbu}]
  set wired [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    for {set i [expr {([$box xMin] - $margin) / $bin}]} {$i <= ([$box xMax] + $margin) / $bin} {incr i} {
      for {set j [expr {([$box yMin] - $margin) / $bin}]} {$j <= ([$box yMax] + $margin) / $bin} {incr j} {
        dict lappend wired $i,$j $net
      }
    }
  }
  set decoded [dict create]
  set shapes [dict create]

  set removed {}
  foreach inst $instances {
    set name [$inst getName]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$height != $row_height} {
      error "eco_place: $name ([$master getName]) is not one row high"
    }
    if {[dict exists $targets $name]} {
      lassign [dict get $targets $name] target_x target_y
      set target [list [expr {round($target_x * $dbu)}] [expr {round($target_y * $dbu)}]]
    } else {
      set target [eco_pin_mean $inst]
      if {$target eq ""} {
        error "eco_place: $name has no placed pin to go near and no location"
      }
    }
    lassign $target target_x target_y

    # pin shapes of the master and the nets the cell joins
    set pins {}
    set own_nets {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend own_nets [[$iterm getNet] getName]
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $pin_layers} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }

    # free stretches of each row in reach, as candidate sites by distance, nearest reach first
    set spot {}
    foreach step {0.125 0.25 0.5 1.0} {
      set limit [expr {round($reach * $step)}]
      set candidates {}
      foreach row $rows {
        lassign $row row_y row_x site_width site_count orient
        if {abs($row_y + $height / 2 - $target_y) > $limit} {
          continue
        }
        set index [expr {($row_y - $row_base) / $row_height}]
        set row_end [expr {$row_x + $site_count * $site_width}]
        set taken {}
        # cells of the other rows at this height count too, and a row ends before a macro's halo
        if {[dict exists $occupied $index]} {
          set taken [lsort -integer -index 0 [dict get $occupied $index]]
        }
        lappend taken [list $row_end $row_end]
        set start $row_x
        foreach interval $taken {
          lassign $interval left right
          set low [expr {max($start, $target_x - $limit - $width / 2)}]
          set high [expr {min($left, $row_end, $target_x + $limit + $width / 2) - $width}]
          set low [expr {$row_x + (($low - $row_x + $site_width - 1) / $site_width) * $site_width}]
          for {set x $low} {$x <= $high} {incr x $site_width} {
            set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $height / 2 - $target_y)}]
            lappend candidates [list $distance $x $row_y $orient $index]
          }
          set start [expr {max($start, $right)}]
        }
      }

      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y orient index
        set cell [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set blocked 0
        foreach blockage $blockages {
          if {[eco_overlaps $cell $blockage]} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          continue
        }
        # other nets' wires near the spot, decoded once and kept by row
        for {set i [expr {($x - $clearance) / $bin}]} {$i <= ($x + $width + $clearance) / $bin} {incr i} {
          for {set j [expr {$y / $bin}]} {$j <= ($y + $height) / $bin} {incr j} {
            if {![dict exists $wired $i,$j]} {
              continue
            }
            foreach net [dict get $wired $i,$j] {
              if {[dict exists $decoded $net]} {
                continue
              }
              dict set decoded $net 1
              set net_name [$net getName]
              foreach shape [lindex [eco_wire_shapes [$net getWire]] 0] {
                lassign $shape layer x1 y1 x2 y2
                if {$layer ni $pin_layers} {
                  continue
                }
                set first [expr {($y1 - $row_base) / $row_height}]
                set last [expr {($y2 - 1 - $row_base) / $row_height}]
                for {set row_index $first} {$row_index <= $last} {incr row_index} {
                  dict lappend shapes $row_index [list $x1 $y1 $x2 $y2 $net_name]
                }
              }
            }
          }
        }
        set row_shapes {}
        if {[dict exists $shapes $index]} {
          set row_shapes [dict get $shapes $index]
        }
        foreach pin $pins {
          lassign [eco_place_box $pin $x $y $width $height $orient] x1 y1 x2 y2
          set keep [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
          foreach shape $row_shapes {
            if {[eco_overlaps $keep $shape] && [lindex $shape 4] ni $own_nets} {
              set blocked 1
              break
            }
          }
          if {$blocked} {
            break
          }
        }
        if {!$blocked} {
          set spot $candidate
          break
        }
      }
      if {$spot ne ""} {
        break
      }
    }
    if {$spot eq ""} {
      error [format "eco_place: no free site with open pins within %.1f um of (%.3f, %.3f) for %s" $radius [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] $name]
    }

    # fill and decap under the cell make way
    lassign $spot distance x y orient index
    set kept {}
    if {[dict exists $fills $index]} {
      foreach fill [dict get $fills $index] {
        lassign $fill left right fill_inst
        if {$left < $x + $width && $x < $right} {
          lappend removed [$fill_inst getName]
          lappend ::eco_removed_fill [$fill_inst getName]
          odb::dbInst_destroy $fill_inst
        } else {
          lappend kept $fill
        }
      }
      dict set fills $index $kept
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend occupied $index [list $x [expr {$x + $width}]]
    puts [format "eco_place: %s (%s) at (%.3f, %.3f) %s, %.2f um from its target" $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [expr {double($distance) / $dbu}]]
  }
  return $removed
}
