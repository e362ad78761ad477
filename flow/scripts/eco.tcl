# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_util.tcl
eco_liberty_icg_arcs
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/scripts/scan_util.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Time the routed layout as sign-off does: the committed SDC with the tree
# built, extracted parasitics and propagated clocks. Scan enable and test
# mode stay free, so that shift paths are repaired too.
set ::clock_tree_built 1
source $::env(RXB_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
eco_estimate_changed_nets
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
eco_estimate_unwired_nets $block
eco_trunk_widths $block
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/6_eco_electrical_before.rpt

set snapshot [eco_snapshot $block]
source $::env(FASTROUTE_TCL)
eco_route_layers
if { ![eco_full_global_route] } {
  global_route -start_incremental
}
set_dont_use $::env(DONT_USE_CELLS)

# Buffer each scan port that meets logic directly
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if { ![string match scan_* $port] || $net == "NULL" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set stem [string map {[ _ ] {}} $port]
  if { [$bterm getIoType] == "INPUT" } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [scan_port_location $bterm] \
      -buffer_name ${stem}_buffer -net_name ${stem}_buffered
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::get_port_pin [get_ports $port]] -location [scan_port_location $bterm] \
      -buffer_name ${stem}_buffer -net_name ${stem}_unbuffered
  }
  incr port_buffers
}
utl::info FLW 982 "Buffered $port_buffers scan ports."

# Repair slew on the routed wires, with a margin against the final
# extraction (RXB_ECO_SLEW_MARGIN, in percent, default 40). Without
# estimates, the resizer sees the nets that it makes with no wire, so a 20%
# margin left a 75-load net of P6 at 328 ps against 320 ps at FF after the
# repair; 40% covers that error. With estimates (RXB_ECO_ESTIMATE_CHANGED)
# that error is gone, and at 40% the top's session found 1,366 slew
# violations where S7 had 198 pins over (E10): its 777 buffers and 773
# resized cells moved 4,249 nets into the ECO's route, whose detours cost
# setup (S10).
repair_design -slew_margin [eco_setting RXB_ECO_SLEW_MARGIN 40] -verbose
report_check_types -max_slew -max_capacitance -violators -digits 3

# Repair hold and then setup at both corners. The hold margin is
# RXB_ECO_HOLD_MARGIN (default HOLD_SLACK_MARGIN): E10's session left
# +10.0 ps of hold where its sign-off read -9.2 ps. Registers at the
# level's boundary get more (eco_boundary_hold_margin).
eco_boundary_hold_margin $block
repair_timing -hold -hold_margin [eco_setting RXB_ECO_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)] -verbose
repair_timing -setup -setup_margin [eco_setting RXB_ECO_SETUP_MARGIN $::env(SETUP_SLACK_MARGIN)] -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalise, free the touched nets and give them guides. With
# RXB_ECO_REROUTE_ALL every signal net is routed again (eco_util.tcl).
eco_legalise_and_strip $block $snapshot
if { [eco_setting RXB_ECO_REROUTE_ALL 0] } {
  eco_reroute_all $block
} else {
  write_db $::env(RESULTS_DIR)/6_eco_repaired.odb
  if { [eco_full_global_route] } {
    global_route -allow_congestion -congestion_iterations 30 -verbose
  } else {
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(RXB_ECO_GRT_ITERATIONS) -verbose
  }
}
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
