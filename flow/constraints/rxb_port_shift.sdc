# Port partition, scan shift
source /opt/signoff/sdc.tcl

# Clocks
# Both clock pins carry the 100 MHz test clock in shift, so the clocks keep their names and are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 120 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: chains enabled, gates open, resets from their pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
if {![info exists ::env(RXB_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports {core_clk rx_clk}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {pcs_* cell_slot adm_answer adm_grant llr_ack_* xoff_state* cfg_* cnt_req cnt_sel* ctl_stop scan_in* scan_en test_mode core_rst_n rx_rst_n}]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every port against the test clock
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 4000 [get_ports {pcs_* rx_rst_n}]
set_input_delay {*}$rx_outside -min 0 [get_ports {pcs_* rx_rst_n}]
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {cell_slot adm_answer adm_grant llr_ack_* xoff_state* cfg_* cnt_req cnt_sel* ctl_stop scan_in* core_rst_n}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
