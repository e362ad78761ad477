# Before the top's detailed route: the trunk's non-default rule keeps its
# double spacing on M4 to M7 and gets each layer's own width there.
# On M4 and M5 the trunk nets only climb from the trunk buffers' pins to
# the strip's long runs, and there the double-width wire beside each via's
# enclosure left a notch that breaks the layers' rectangles-only rule (run
# T9: 24 Rect Only markers on core_clk_trunk, core_clk_l1_0 and
# core_clk_tap1 that the router kept through every iteration from the
# fifth). On M6 and M7 the deck allows no height (M6) or width (M7) that is
# an even multiple of the minimum (M6.W.3, M7.W.3), and a double-width wire
# is one: T12 kept four M7.W.3 markers on core_clk_l1_1 (drc run D1), and
# T24 six M6 wires 64 nm tall on core_clk_tap0, tap2, tap3 and net7667.
# The M6 check of the routed database (m6_width.tcl) reads the whole die.
set tech [ord::get_db_tech]
set rule [$tech findNonDefaultRule trunk_ndr]
if { $rule == "NULL" } {
  set rule [[ord::get_db_block] findNonDefaultRule trunk_ndr]
}
if { $rule == "NULL" } {
  utl::error FLW 990 "The trunk's rule trunk_ndr is not in the database."
}
set narrowed 0
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if { $layer_rule != "NULL" } {
    $layer_rule setWidth [$layer getWidth]
    incr narrowed
  }
}
if { $narrowed != 4 } {
  utl::error FLW 991 "trunk_ndr has $narrowed of its M4 to M7 rules."
}
utl::info FLW 992 "trunk_ndr keeps the default width on M4 to M7, with twice the spacing."
