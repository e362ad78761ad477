# Top global routing

# Derate the low layers for pin access. M6 and M7 carry only the long
# crossbar and trunk wires, and M6 is the one horizontal layer over the
# SRAMs, so they keep nearly all their tracks.
foreach {layer adjustment} {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the memory row M1 to M4 are the SRAMs' own and M5 carries their
# supply straps, so the crossbars there run on M5 to M7. Below it the write
# crossbar rises onto M6 and M7 over the boundary strip and the partitions,
# which route only M1 to M5. The straps already stand as blockages, so M5
# gets no extra region adjustment: one of 0.35 over the memory row
# underflowed the blocked edges (GRT-0114) and gave M5 more capacity than it
# has.
