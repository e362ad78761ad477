# Global-route congestion of the placed top, before the clock tree
read_db $::env(CONGESTION_ODB)

# Route with the flow's own layer plan
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source flow/scripts/fastroute_top.tcl

# Report the overflow of each layer and write the congestion map
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT) -verbose
puts "congestion_top: report in $::env(CONGESTION_REPORT)"
exit
