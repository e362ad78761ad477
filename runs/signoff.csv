name,figure,value
jesi_rxb,bench_ack_latency_max_cycles,20
jesi_rxb,bench_cycles,12429
jesi_rxb,bench_line_rate_pct,100
jesi_rxb,bench_xoff_latency_max_cycles,6
jesi_rxb,cell_area_um2,8607.11
jesi_rxb,core_area_um2,76140.3
jesi_rxb,die_area_um2,77640.2
jesi_rxb,excepted_endpoints,276
jesi_rxb,exceptions,10
jesi_rxb,hold_slack_ns,0.004221
jesi_rxb,max_delays_ns,0.888889
jesi_rxb,period_ns,0.888889
jesi_rxb,power_mw,164.54
jesi_rxb,setup_slack_ns,0.031081
jesi_rxb,synth_cells,41831
jesi_rxb,timed_endpoints,54310
jesi_rxb,wire_length_um,717356
rxb_port,bench_ack_latency_max_cycles,20
rxb_port,bench_cycles,12429
rxb_port,bench_line_rate_pct,100
rxb_port,bench_xoff_latency_max_cycles,6
rxb_port,cell_area_um2,5301.2
rxb_port,core_area_um2,10077.7
rxb_port,die_area_um2,10530.3
rxb_port,excepted_endpoints,348
rxb_port,exceptions,10
rxb_port,hold_slack_ns,0.010011
rxb_port,max_delays_ns,0.888889
rxb_port,period_ns,0.888889
rxb_port,power_mw,8.73466
rxb_port,setup_slack_ns,0.03118
rxb_port,synth_cells,29880
rxb_port,timed_endpoints,30408
rxb_port,wire_length_um,160583
