# Timing repair after the tree

# Read the constraints again now that the tree is built, so that the port
# budgets count from the mean arrival at the registers. The flow has unset
# SDC_FILE by this stage, so the path comes under the project's own name.
set ::clock_tree_built 1
source $::env(RXB_FLOW_SDC)

# Balance the top's leaf nets, ahead of the scan order that follows them
if { [info exists ::env(RXB_CLOCK_BALANCE)] } {
  set_propagated_clock [all_clocks]
  source flow/scripts/clock_balance.tcl
}

# Order the scan chains by clock leaf
source flow/scripts/scan_restitch.tcl

# Release scan enable and test mode, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]

# Keep the tree before repair, for analysis
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# Free the hold buffers (HB*) at the top, which the platform bars with its
# xp cells. A partition's registers sit its own tree's insertion delay
# behind its pins, and the top has no register of rx_clk to measure its
# budgets from, so every PCS input of the top needs about 150 ps of delay
# at FF, and repair stopped at its buffer limit after 10,029 buffers (T7).
set repair_arguments {}
if { [info exists ::env(RXB_HOLD_DELAY_CELLS)] } {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  set repair_arguments {-max_buffer_percent 40}
}

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper {*}$repair_arguments

# Legalise the repair buffers
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
