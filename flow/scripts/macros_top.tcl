# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc place_fixed { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# Find which port a partition serves from the rx clock that it receives
proc port_index { inst } {
  set net [[$inst findITerm rx_clk] getNet]
  foreach bterm [$net getBTerms] {
    if { [regexp {^rx_clk(\d+)$} [$bterm getName] -> index] } {
      return $index
    }
  }
  utl::error FLW 930 "[$inst getName] has no rx_clk port"
}

# Partitions in a row along the south edge, west to east in port order
set partitions [lsort -command { apply { {a b} { expr { [port_index $a] - [port_index $b] } } } } \
  [macros_of rxb_port]]
set port_master [[lindex $partitions 0] getMaster]
set port_width [expr { [$port_master getWidth] / double($dbu) }]
set port_height [expr { [$port_master getHeight] / double($dbu) }]
set port_pitch [expr { $port_width + $channel }]
foreach inst $partitions {
  place_fixed $inst [expr { $edge + [port_index $inst] * $port_pitch }] $south_strip R0
}

# Bank pairs: the two banks of a pair share a parent and face each other
# across the register channel, the west one mirrored
set banks [macros_of fakeram_256x64]
set pairs [dict create]
foreach inst $banks {
  dict lappend pairs [file dirname [string map {. /} [$inst getName]]] $inst
}
if { [dict size $pairs] != 8 } {
  utl::error FLW 931 "Expected 8 bank pairs, found [dict size $pairs]."
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr { [$bank_master getWidth] / double($dbu) }]
set pair_width [expr { 2 * $bank_width + $bank_channel }]

# Link RAMs: group 0 east of its pairs facing east, group 1 west facing west
set links [macros_of fakeram7_256x32]
set link_width [expr { [[[lindex $links 0] getMaster] getWidth] / double($dbu) }]
set group_width [expr { 4 * $pair_width + $link_width }]

# Size the west and east columns for the readers of fab0 and fab3: find the
# module that drives each port's valid and add up its cells
proc module_area { port } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  set prefix "[lindex [split [[$driver getInst] getName] /] 0]/"
  set area 0.0
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      set master [$inst getMaster]
      set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    }
  }
  if { $area == 0 } {
    utl::error FLW 935 "No module drives $port."
  }
  return $area
}
set memory_y [expr { $south_strip + $port_height + $boundary_strip }]
set column_height [expr { [[$block getDieArea] yMax] / double($dbu) - $edge - $memory_y }]
set die_width [expr { [[$block getDieArea] xMax] / double($dbu) }]
set west_column [expr { [module_area fab0_valid] / $column_utilisation / $column_height }]
set east_column [expr { [module_area fab3_valid] / $column_utilisation / $column_height }]
set group_x [list \
  [expr { $edge + $west_column }] \
  [expr { $die_width - $edge - $east_column - $group_width }]]
set group_x [lmap x $group_x { expr { round($x / 0.432) * 0.432 } }]
set pair_names [lsort -dictionary [dict keys $pairs]]
for { set group 0 } { $group < 2 } { incr group } {
  set x [lindex $group_x $group]
  if { $group == 1 } {
    place_fixed [lindex $links 1] $x $memory_y R0
    set x [expr { $x + $link_width }]
  }
  foreach pair [lrange $pair_names [expr { 4 * $group }] [expr { 4 * $group + 3 }]] {
    lassign [dict get $pairs $pair] west east
    place_fixed $west $x $memory_y MY
    place_fixed $east [expr { $x + $bank_width + $bank_channel }] $memory_y R0
    set x [expr { $x + $pair_width }]
  }
  if { $group == 0 } {
    place_fixed [lindex $links 0] $x $memory_y MY
  }
}
set group_ends [list \
  [expr { [lindex $group_x 0] + $group_width }] \
  [expr { [lindex $group_x 1] + $group_width }]]
utl::info FLW 932 [format "Partitions %.2f x %.2f um, channels %.2f um, groups at x %.2f and %.2f, memory row at y %.2f." \
  $port_width $port_height $channel {*}$group_x $memory_y]
utl::info FLW 934 [format "West column %.1f um, centre %.1f um, east column %.1f um." \
  [expr { [lindex $group_x 0] - $edge }] [expr { [lindex $group_x 1] - [lindex $group_ends 0] }] \
  [expr { $die_width - $edge - [lindex $group_ends 1] }]]
