# M6 shapes whose height is an even multiple of the layer's minimum width
#
# The kit's rule M6.W.3 allows no M6 height (the width across the layer's
# horizontal direction) of 2, 4, ... or 20 times the minimum width of
# 32 nm, that is 64 to 640 nm. Sign-off's drc samples windows of the die,
# so this check reads every M6 rectangle of the routed database: the wires
# and vias of every signal net, and every special wire.

# Whether a height in database units is an even multiple of the minimum
proc m6_even_height { height min_width } {
  if { $height < 2 * $min_width || $height > 20 * $min_width } {
    return 0
  }
  return [expr { $height % (2 * $min_width) == 0 }]
}

# One line for each M6 rectangle of an even-multiple height:
# {net kind x_min y_min x_max y_max} in database units
proc m6_width_violations { block } {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  if { $m6 == "NULL" } {
    utl::error FLW 975 "The technology has no layer M6."
  }
  set min_width [$m6 getWidth]
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while { [$paths getNextPath $path] } {
        while { [$paths getNextShape $path_shape] } {
          set shape [$path_shape cget -shape]
          if { [$shape isVia] } {
            set boxes {}
            if { [$shape getTechVia] != "NULL" } {
              set boxes [[$shape getTechVia] getBoxes]
            } elseif { [$shape getVia] != "NULL" } {
              set boxes [[$shape getVia] getBoxes]
            }
            set point [$path_shape cget -point]
            foreach box $boxes {
              if { [$box getTechLayer] != $m6 } {
                continue
              }
              if { [m6_even_height [$box getDY] $min_width] } {
                set x [$point getX]
                set y [$point getY]
                lappend found [list [$net getName] via [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                  [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
              }
            }
          } elseif { [$shape getTechLayer] == $m6 && [m6_even_height [$shape getDY] $min_width] } {
            lappend found [list [$net getName] wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via == "NULL" } {
            set via [$sbox getBlockVia]
          }
          if { $via == "NULL" } {
            utl::error FLW 965 "A special via of [$net getName] has no via definition."
          }
          foreach box [$via getBoxes] {
            if { [$box getTechLayer] == $m6 && [m6_even_height [$box getDY] $min_width] } {
              lappend found [list [$net getName] special_via [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
          }
        } elseif { [$sbox getTechLayer] == $m6 && [m6_even_height [$sbox getDY] $min_width] } {
          lappend found [list [$net getName] special_wire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $found
}

# Write the report and stop with an error when any rectangle is found
proc m6_width_check { block report } {
  set dbu [$block getDbUnitsPerMicron]
  set found [m6_width_violations $block]
  set counted 0
  foreach net [$block getNets] {
    incr counted
  }
  set stream [open $report w]
  puts $stream "# M6 rectangles whose height is an even multiple of the minimum width (M6.W.3), over the whole die"
  puts $stream "# block [$block getName], $counted nets read, [llength $found] rectangles found"
  puts $stream "net,kind,x_min_um,y_min_um,x_max_um,y_max_um,height_nm"
  foreach entry $found {
    lassign $entry net kind x0 y0 x1 y1
    puts $stream [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.0f" $net $kind [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] \
      [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }] [expr { 1000.0 * ($y1 - $y0) / $dbu }]]
  }
  close $stream
  if { [llength $found] } {
    utl::error FLW 976 "[llength $found] M6 rectangles have a height that is an even multiple of the minimum width (report $report); the first: [lindex $found 0]"
  }
  utl::info FLW 977 "No M6 rectangle of $counted nets has a height that is an even multiple of the minimum width (report $report)."
}
