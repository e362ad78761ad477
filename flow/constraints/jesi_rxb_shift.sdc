# Jesi-RXB top, scan shift
source /opt/signoff/sdc.tcl

# Clocks
# Every clock port carries the 100 MHz test clock in shift, so the clocks keep their names and are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk0 -period 10000 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 10000 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 10000 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 10000 [get_ports rx_clk3]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 120 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: chains enabled, gates open, resets from their pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {pcs* fab*_ready fab*_pri_en* ring_in* scan_in* scan_en test_mode core_rst_n rx_rst_n* ring_rst_n}]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have one typical Liberty view only, so they take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name =~ fakeram*"]

# Every port against the test clock
foreach port {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$port]
    set_input_delay {*}$outside -max 4000 [get_ports "pcs${port}_*"]
    set_input_delay {*}$outside -min 0 [get_ports "pcs${port}_*"]
}
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {fab*_ready fab*_pri_en* scan_in* core_rst_n rx_rst_n*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set core_outputs [get_ports {tx* fab*_valid fab*_data* fab*_sop fab*_eop fab*_err fab*_bytes* fab*_prio* scan_out*}]
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in* ring_rst_n}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in* ring_rst_n}]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]
