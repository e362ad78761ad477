# Layout measures of one level

set odb $::env(MEASURE_ODB)
set level $::env(MEASURE_LEVEL)
set max_utilisation [expr { [info exists ::env(MEASURE_MAX_UTILISATION)] ? $::env(MEASURE_MAX_UTILISATION) : 56.0 }]
set max_channel [expr { [info exists ::env(MEASURE_MAX_CHANNEL)] ? $::env(MEASURE_MAX_CHANNEL) : 12.0 }]
set max_slvt [expr { [info exists ::env(MEASURE_MAX_SLVT)] ? $::env(MEASURE_MAX_SLVT) : 35.0 }]
set passed 0
set failed 0

proc verdict { ok name text } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

proc finish {} {
  global passed failed level
  puts "MEASURE $level: $passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

proc um2 { box dbu } {
  return [expr { double([$box dx]) * [$box dy] / ($dbu * $dbu) }]
}

# Load the database
if { ![file isfile $odb] } {
  verdict 0 database "$odb is missing"
  finish
}
puts "measure: reading $odb as the $level"
read_db $odb
set block [ord::get_db_block]
if { $block == "NULL" } {
  verdict 0 database "$odb holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "measure: block [$block getName], [llength [$block getInsts]] instances"

# Sort the instances into counted cells, physical cells and macros
set cells 0
set cell_area 0.0
set macro_area 0.0
set physical [dict create]
set partitions {}
set unknown_vt {}
array set vt_count {L 0 R 0 SL 0}
array set vt_area {L 0.0 R 0.0 SL 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [$master getName] == "rxb_port" } {
      lappend partitions $inst
    }
    continue
  }
  if { $type == "CORE_SPACER" || $type == "CORE_WELLTAP" || [string match ENDCAP* $type] } {
    dict incr physical $type
    continue
  }
  if { ![string match CORE* $type] } {
    verdict 0 cells "[$inst getName] is a [$master getName] of class $type, which is neither counted nor left out"
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] } {
    incr vt_count($vt)
    set vt_area($vt) [expr { $vt_area($vt) + $area }]
  } else {
    lappend unknown_vt [$master getName]
  }
}
puts [format "measure: %d standard cells, %.1f um2, counted with ties, clock tree and repair buffers" \
  $cells $cell_area]
set kinds {CORE_SPACER "fill and decap" CORE_WELLTAP "tap and end cap"}
foreach {type count} $physical {
  set kind [expr { [dict exists $kinds $type] ? [dict get $kinds $type] : "end cap" }]
  puts "measure: left out $count $kind cells (class $type)"
}
if { $cells == 0 } {
  verdict 0 cells "no standard cells in $odb"
  finish
}
if { [llength $unknown_vt] > 0 } {
  verdict 0 cells "no threshold voltage in the names [lsort -unique $unknown_vt]"
}

# Report the outline
set die_area [um2 $die $dbu]
set core_area [um2 $core $dbu]
puts [format "measure: die %.2f x %.2f um (%.1f um2), core %.2f x %.2f um (%.1f um2), macros %.1f um2" \
  [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }] $die_area \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }] $core_area $macro_area]

# Check the partition's utilisation of its core
set utilisation [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE utilisation_pct %.2f" $utilisation]
if { $level == "partition" } {
  verdict [expr { $utilisation <= $max_utilisation }] utilisation [format \
    "%.1f um2 of cells in a %.1f um2 core is %.2f%% (limit %s%%)" $cell_area $core_area $utilisation $max_utilisation]

  # Size the die that the limit would give, at the same core shape and margins
  set needed_core [expr { $cell_area / ($max_utilisation / 100.0) }]
  set aspect [expr { double([$core dx]) / [$core dy] }]
  set needed_width [expr { sqrt($needed_core * $aspect) }]
  set needed_height [expr { $needed_core / $needed_width }]
  set margin_x [expr { ([$die dx] - [$core dx]) / double($dbu) }]
  set margin_y [expr { ([$die dy] - [$core dy]) / double($dbu) }]
  set needed_die [expr { ($needed_width + $margin_x) * ($needed_height + $margin_y) }]
  puts [format "measure: at %s%% the core would be %.1f um2 (%.2f x %.2f um), the die %.1f um2 (%.2f x %.2f um)" \
    $max_utilisation $needed_core $needed_width $needed_height $needed_die \
    [expr { $needed_width + $margin_x }] [expr { $needed_height + $margin_y }]]
  puts [format "FIGURE die_at_limit_um2 %.1f" $needed_die]
} else {
  puts [format "measure: the top's cells fill %.2f%% of its core outside the macros (no limit)" $utilisation]
}

# Check the channels between neighbouring partitions
if { $level == "top" } {
  if { [llength $partitions] == 0 } {
    verdict 0 channels "no rxb_port instance in $odb"
  } else {
    set channels 0
    set widest 0.0
    foreach first $partitions {
      set a [$first getBBox]
      puts [format "measure: %s at (%.2f, %.2f) to (%.2f, %.2f) um, %s" [$first getName] \
        [expr { [$a xMin] / double($dbu) }] [expr { [$a yMin] / double($dbu) }] \
        [expr { [$a xMax] / double($dbu) }] [expr { [$a yMax] / double($dbu) }] [$first getOrient]]

      # Take the nearest partition to the east and to the north that faces this one
      foreach direction {east north} {
        set nearest ""
        foreach second $partitions {
          set b [$second getBBox]
          if { $direction == "east" } {
            set facing [expr { [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
            set gap [expr { [$b xMin] - [$a xMax] }]
            set ahead [expr { [$b xMin] > [$a xMin] }]
          } else {
            set facing [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] }]
            set gap [expr { [$b yMin] - [$a yMax] }]
            set ahead [expr { [$b yMin] > [$a yMin] }]
          }
          if { $second != $first && $facing && $ahead && ($nearest == "" || $gap < [lindex $nearest 1]) } {
            set nearest [list $second $gap]
          }
        }
        if { $nearest == "" } {
          continue
        }
        lassign $nearest second gap
        set width [expr { $gap / double($dbu) }]
        incr channels
        set widest [expr { max($widest, $width) }]
        verdict [expr { $gap >= 0 && $width <= $max_channel }] channel [format \
          "%s to %s (%s), %.3f um (limit %s um)" [$first getName] [$second getName] $direction $width $max_channel]
      }
    }
    if { $channels == 0 } {
      verdict 0 channels "[llength $partitions] partitions and no channel between them"
    } else {
      puts [format "FIGURE channel_max_um %.3f" $widest]
    }
  }
}

# Check the SLVT share of the standard-cell count, with the area share beside it
set slvt_share [expr { 100.0 * $vt_count(SL) / $cells }]
set slvt_area_share [expr { 100.0 * $vt_area(SL) / $cell_area }]
puts [format "measure: LVT %d, RVT %d, SLVT %d cells; SLVT holds %.2f%% of the cell area" \
  $vt_count(L) $vt_count(R) $vt_count(SL) $slvt_area_share]
puts [format "FIGURE slvt_share_pct %.2f" $slvt_share]
verdict [expr { $slvt_share <= $max_slvt }] slvt_share [format \
  "%d of %d standard cells are SLVT, %.2f%% (limit %s%%)" $vt_count(SL) $cells $slvt_share $max_slvt]

finish
