# Pin placement helpers

# Return the block's ports that match any of the patterns, in bus order
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Put a list of pins at evenly spaced routing tracks along one edge, from
# start to end in microns (x on north and south, y on west and east). The
# location is the centre of a pin 0.192 um long.
proc spread_pins { names side start end } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  if { $side == "north" || $side == "south" } {
    set layer M5
    set size {0.024 0.192}
  } else {
    set layer M4
    set size {0.192 0.024}
  }
  set count [llength $names]
  set step [expr { ($end - $start) / max($count, 1) }]
  set position [expr { $start + $step / 2 }]
  foreach name $names {
    if { $side == "north" || $side == "south" } {
      set x [snap_to_track $position $layer x]
      set y [expr { $side == "south" ? [$die yMin] / double($dbu) + 0.096 : [$die yMax] / double($dbu) - 0.096 }]
    } else {
      set x [expr { $side == "west" ? [$die xMin] / double($dbu) + 0.096 : [$die xMax] / double($dbu) - 0.096 }]
      set y [snap_to_track $position $layer y]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

# Round a coordinate in microns to the nearest track of a layer
proc snap_to_track { position layer axis } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set origin [lindex $tracks 0]
  set step [expr { [lindex $tracks 1] - $origin }]
  set index [expr { round(($position * $dbu - $origin) / double($step)) }]
  return [expr { ($origin + $index * $step) / double($dbu) }]
}

# Put groups of pins along an edge in order, each group on a share of the
# edge in proportion to its size
proc spread_groups { groups side start end } {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set position $start
  foreach group $groups {
    set width [expr { ($end - $start) * [llength $group] / double($total) }]
    spread_pins $group $side $position [expr { $position + $width }]
    set position [expr { $position + $width }]
  }
}

# Insert a pin at the middle of a list
proc insert_middle { names name } {
  return [linsert $names [expr { [llength $names] / 2 }] $name]
}
