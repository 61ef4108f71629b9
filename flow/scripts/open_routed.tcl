# a routed database changed in place, whose constraints are read once its parasitics are in place
set ::clock_tree_built 1
set ::constraints_later 1
source flow/scripts/open.tcl
source flow/scripts/names.tcl

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# outline and pin shapes, the same only for threshold voltage twins that swap without moving a wire
proc shapes {master} {
  set result [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend result [$mterm getName] [lsort $boxes]
  }
  return $result
}

# holds every other cell and every signal net that none of the cells connects, and returns what it flagged.
# Database flags are used because timing commands read the escaped names of the database as patterns.
proc hold_all_but {cells} {
  set block [ord::get_db_block]
  set names [dict create]
  set touched [dict create]
  foreach inst $cells {
    dict set names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# changed cells (keys of the changed dict) on the pins and on the nets of the pins, as a dict of name and instance
proc changed_around {pins changed} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set around [expr {$net eq "" ? [list $pin] : [get_pins -quiet -of_objects $net]}]
    foreach other $around {
      if {![$other is_top_level_port] && [dict exists $changed [get_full_name [$other instance]]]} {
        dict set found [get_full_name [$other instance]] [$other instance]
      }
    }
  }
  return $found
}

# once the cells are placed, the gaps are filled again and the signal nets of the cells lose their wires,
# listed in the file for the window's router
proc refill_and_unroute {cells file} {
  filler_placement $::route(fill)
  global_connect
  check_placement -verbose

  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $nets} {
        lappend nets [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  set channel [open $file w]
  puts $channel [join [lsort $nets] \n]
  close $channel
  return $nets
}
