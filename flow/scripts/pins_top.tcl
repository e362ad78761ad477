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

# West and east: scan beside the partitions, the ring beside the memories
set port_top [expr { $south_strip + $port_height }]
spread_pins [ports_matching {scan_in* scan_en test_mode}] west $south_strip $port_top
spread_pins [ports_matching {scan_out*}] east $south_strip $port_top
spread_pins [ports_matching {ring_in_* ring_clk ring_rst_n}] west $memory_y [expr { $height - $edge }]
spread_pins [ports_matching {ring_out_*}] east $memory_y [expr { $height - $edge }]
