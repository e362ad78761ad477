# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# Time the routed layout as sign-off does: the committed SDC with the tree
# built, extracted parasitics and propagated clocks. Scan enable and test
# mode stay free, so that shift paths are repaired too.
set ::clock_tree_built 1
source $::env(RXB_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SOURCE)/6_final.spef
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold and setup on the routed wires. Only the new and resized cells
# may move: every other cell is locked while they are legalised.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
set changed_count [llength $changed]
utl::info FLW 980 "ECO changed or added $changed_count cells."
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Route the touched nets again, from scratch where a pin moved
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 16 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Fill and hand the result to the final report and stream-out
filler_placement $::env(FILL_CELLS)
global_connect
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file mkdir $::env(RESULTS_DIR)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
