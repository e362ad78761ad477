# Top global routing

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the memory row M1 to M4 are the SRAMs' own and M5 carries their
# supply straps (about a tenth of its tracks), so the crossbars there run on
# M5 to M7. Below it the write crossbar rises onto M6 and M7 over the
# boundary strip and the partitions, which route only M1 to M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_bottom ""
set memory_top ""
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    if { $memory_bottom == "" || [$box yMin] < $memory_bottom } {
      set memory_bottom [$box yMin]
    }
    if { $memory_top == "" || [$box yMax] > $memory_top } {
      set memory_top [$box yMax]
    }
  }
}
if { $memory_bottom != "" } {
  set core [$block getCoreArea]
  set_global_routing_region_adjustment \
    [list [expr { [$core xMin] / double($dbu) }] [expr { $memory_bottom / double($dbu) }] \
      [expr { [$core xMax] / double($dbu) }] [expr { $memory_top / double($dbu) }]] \
    -layer M5 -adjustment 0.35
}
