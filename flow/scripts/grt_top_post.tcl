# After the top's global route: clock nets that the route detoured get
# their unbounded routes back (flow/scripts/grt_clock_routes.tcl).
if { [env_var_equals RXB_GRT_CLOCK_ROUTES 1] } {
  grt_clock_restore $::env(REPORTS_DIR)/5_1_grt_clock_routes.rpt
}
