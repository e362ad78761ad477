# Top global route layers

# Give M6 and M7 every track. After the tree (T7d) M6 overflowed by 4 in
# three gcells at the memory row's lower edge, where the SRAM straps leave it
# four to seven tracks, and the router asked for no adjustment (GRT-0704).
# The floorplan stores fastroute_top.tcl, so the values are set again here.
foreach {layer adjustment} {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.0 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# In the global route stage (not when an ECO session reads these layer
# settings): repair on unbounded routes and keep the clock nets' routes
# (flow/scripts/grt_clock_routes.tcl).
if { [info procs ::global_route_helper] != "" && [env_var_equals RXB_GRT_CLOCK_ROUTES 1] } {
  source flow/scripts/grt_clock_routes.tcl
  grt_clock_repair
}
