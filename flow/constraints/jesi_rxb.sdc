# Jesi-RXB top, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name rx_clk0 -period 1280 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 1280 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 1280 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 1280 [get_ports rx_clk3]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set clock_ports [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {pcs* fab*_ready fab*_pri_en* ring_in* scan_in* scan_en test_mode core_rst_n rx_rst_n* ring_rst_n}]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have one typical Liberty view only, so they take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name =~ fakeram*"]

# PCS inputs, south edge
foreach port {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$port]
    set_input_delay {*}$outside -max 510 [get_ports "pcs${port}_*"]
    set_input_delay {*}$outside -min 0 [get_ports "pcs${port}_*"]
}

# Retry and pause outputs, south edge
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 400 [get_ports tx*]
set_output_delay {*}$outside -min 0 [get_ports tx*]

# Fabric read ports, north edge
set_input_delay {*}$outside -max 445 [get_ports {fab*_ready fab*_pri_en*}]
set_input_delay {*}$outside -min 0 [get_ports {fab*_ready fab*_pri_en*}]
set_output_delay {*}$outside -max 445 [get_ports {fab*_valid fab*_data* fab*_sop fab*_eop fab*_err fab*_bytes* fab*_prio*}]
set_output_delay {*}$outside -min 0 [get_ports {fab*_valid fab*_data* fab*_sop fab*_eop fab*_err fab*_bytes* fab*_prio*}]

# Scan ports carry no function in this mode, so they get 40% of the period
# of the chain's own clock. Chain 15 is the ring's, and chains 16 + 8p to
# 19 + 8p are the rx_clk chains of partition p, as the stitching orders them.
set ring_chains {15}
set scan_clocks {}
for {set chain 0} {$chain < 48} {incr chain} {
    set clock core_clk
    if {$chain in $ring_chains} {
        set clock ring_clk
    } elseif {$chain >= 16 && ($chain - 16) % 8 < 4} {
        set clock rx_clk[expr {($chain - 16) / 8}]
    }
    dict lappend scan_clocks $clock $chain
}
dict for {clock chains} $scan_clocks {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period] + 0.5}]
    set scan_outside [at_mean_arrival $clock]
    set ins {}
    set outs {}
    foreach chain $chains {
        lappend ins [get_ports "scan_in\[$chain\]"]
        lappend outs [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay {*}$scan_outside -max $budget $ins
    set_input_delay {*}$scan_outside -min 0 $ins
    set_output_delay {*}$scan_outside -max $budget $outs
    set_output_delay {*}$scan_outside -min 0 $outs
}

# Configuration ring, west and east edges
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 1800 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 1800 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Resets are asynchronous and meet two synchroniser flops, so only a bound of one core cycle applies.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n* ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n* ring_rst_n}]

# The ring handshake is synchronised on both sides, so its wires are bounded by one core cycle and not held.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
