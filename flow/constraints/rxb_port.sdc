# Port partition, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
if {![info exists ::env(RXB_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports {core_clk rx_clk}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {pcs_* cell_slot adm_answer adm_grant llr_ack_* xoff_state* cfg_* cnt_req cnt_sel* ctl_stop scan_in* scan_en test_mode core_rst_n rx_rst_n}]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PCS inputs and retry outputs
# They pass straight through the top to its south edge, so they keep the top's budgets less 20 ps for its port buffers.
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 530 [get_ports pcs_*]
set_input_delay {*}$rx_outside -min 0 [get_ports pcs_*]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 420 [get_ports tx_*]
set_output_delay {*}$outside -min 0 [get_ports tx_*]

# Pins toward the top
# The top registers both sides within 30 um of the pin, so 40% of the period (355 ps) is left to it.
set top_inputs [get_ports {cell_slot adm_answer adm_grant llr_ack_* xoff_state* cfg_* cnt_req cnt_sel* ctl_stop}]
set_input_delay {*}$outside -max 355 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set top_outputs [get_ports {cell_valid cell_data* cell_start cell_prio* cell_last cell_err cell_close cell_bytes* adm_req adm_first adm_close adm_prio* adm_seq* llr_end_* cnt_valid cnt_data* ctl_stopped}]
set_output_delay {*}$outside -max 355 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Scan ports carry no function in this mode, so they get 40% of the period
# of the chain's own clock. Chains 0 to 3 are the rx_clk chains, as the
# stitching orders them.
set rx_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set rx_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_scan_in [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$rx_outside -max 512.5 $rx_scan_in
set_input_delay {*}$rx_outside -min 0 $rx_scan_in
set_output_delay {*}$rx_outside -max 512.5 $rx_scan_out
set_output_delay {*}$rx_outside -min 0 $rx_scan_out
set_input_delay {*}$outside -max 356 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 356 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# Resets are asynchronous and meet two synchroniser flops, so only a bound of one core cycle applies.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# Gray pointers and flush handshakes cross through two-flop synchronisers, so they are bounded by one core cycle and not held.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
