# Top pins

source flow/scripts/pin_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

# South: each port pin straight below the partition pin that it feeds
set south_left {}
foreach name [ports_matching {pcs* tx* rx_clk* rx_rst_n*}] {
  set net [[$block findBTerm $name] getNet]
  set target NULL
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "rxb_port" } {
      set target $iterm
    }
  }
  if { $target == "NULL" } {
    lappend south_left $name
    continue
  }
  set box [$target getBBox]
  set x [snap_to_track [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] M5 x]
  place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} \
    -force_to_die_boundary
}
if { [llength $south_left] > 0 } {
  utl::warn FLW 940 "South pins that reach no partition: $south_left"
}

# North: each fabric port above its reader, core_clk at the middle
set middle [expr { $width / 2 }]
set gap 2.0
spread_pins [ports_matching {fab0_*}] north $edge [expr { [lindex $group_x 0] - $gap }]
spread_pins [ports_matching {fab1_*}] north [expr { [lindex $group_ends 0] + $gap }] [expr { $middle - $gap }]
spread_pins [list core_rst_n core_clk] north [expr { $middle - $gap }] [expr { $middle + $gap }]
spread_pins [ports_matching {fab2_*}] north [expr { $middle + $gap }] [expr { [lindex $group_x 1] - $gap }]
spread_pins [ports_matching {fab3_*}] north [expr { [lindex $group_ends 1] + $gap }] [expr { $width - $edge }]

# South channels: the chains of partitions 1 to 3
# A partition's chains enter in the channel west of it and leave in the
# channel east of it, so that their functional-mode budget (40% of the
# period) holds, which it cannot across the strip from the west edge.
set west_scan [concat [ports_matching {scan_en test_mode}] [lrange [lsort -dictionary [ports_matching {scan_in*}]] 0 23]]
set east_scan [lrange [lsort -dictionary [ports_matching {scan_out*}]] 0 15]
for {set port 0} {$port < 4} {incr port} {
  set box [[$block findInst u_port$port] getBBox]
  set port_west [expr { [$box xMin] / double($dbu) }]
  set port_east [expr { [$box xMax] / double($dbu) }]
  set chain_ins {}
  set chain_outs {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend chain_ins "scan_in\[[expr { 16 + 8 * $port + $chain }]\]"
    lappend chain_outs "scan_out\[[expr { 16 + 8 * $port + $chain }]\]"
  }
  if { $port > 0 } {
    spread_pins $chain_ins south [expr { $port_west - $channel + 0.5 }] [expr { $port_west - 0.5 }]
  }
  if { $port < 3 } {
    spread_pins $chain_outs south [expr { $port_east + 0.5 }] [expr { $port_east + $channel - 0.5 }]
  } else {
    set east_scan [concat $east_scan $chain_outs]
  }
}

# West and east: the rest of scan beside the partitions, the ring beside the memories
set port_top [expr { $south_strip + $port_height }]
spread_pins $west_scan west $south_strip $port_top
spread_pins $east_scan east $south_strip $port_top
spread_pins [ports_matching {ring_in_* ring_clk ring_rst_n}] west $memory_y [expr { $height - $edge }]
spread_pins [ports_matching {ring_out_*}] east $memory_y [expr { $height - $edge }]
