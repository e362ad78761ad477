# Repair of nets that a routed database leaves open, in a session of its
# own on the ECO's filled database: each net named in RXB_ECO_OPEN_NETS
# loses its wires and is routed again, globally and in detail, around every
# other wire, then the fill goes back. E22's route left the clock tap net
# core_clk_tap3 open at g_pair[6].u_gate/u_icg/CLK with no router
# violation, which sign-off's lvs and parasitics checks found (S26a).

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_util.tcl
read_db $::env(ECO_SOURCE)/6_1_fill.odb
set block [ord::get_db_block]

set names $::env(RXB_ECO_OPEN_NETS)
if { [llength $names] == 0 } {
  utl::error FLW 993 "RXB_ECO_OPEN_NETS names no net."
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 994 "No net $name in the database."
  }
  lappend nets $net
}

remove_fillers
source $::env(FASTROUTE_TCL)
eco_route_layers
global_route -start_incremental
foreach net $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# The nets of pins that earlier attempts named lose their wires here too,
# so that the incremental global route gives them guides
set free_file $::env(RESULTS_DIR)/6_eco_open_free.txt
if { [file exists $free_file] } {
  set stream [open $free_file]
  foreach pin [split [string trim [read $stream]] "\n"] {
    eco_free_pin_net $block $pin
  }
  close $stream
}
global_route -end_incremental -verbose
# The router can stop on a pin without access point on a net that was not
# touched (DRT-1231); eco_detailed_route frees the nets of the pins that
# earlier attempts named, and names the new ones for the next attempt.
eco_detailed_route $block $::env(RESULTS_DIR)/6_eco_open_free.txt

foreach net $nets {
  if { [$net getWire] == "NULL" } {
    utl::error FLW 995 "[$net getName] has no wires after the route."
  }
}
utl::info FLW 996 "Routed again: $names."

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
