include = "signoff/jesi_rxb.limits.toml"
design = "design.json"
patience = 4

# The final layout is the threshold-voltage swap on the second ECO
# round's result (variant vt); -D variant=eco2 and -D variant=eco read the
# two rounds' results and -D variant=base the routed layout before them
[vars]
variant = "vt"

[files]
synth = "build/jesi_rxb/results/asap7/jesi_rxb/base/1_2_yosys.v"
odb = "build/jesi_rxb/results/asap7/jesi_rxb/$variant/6_final.odb"
gds = "build/jesi_rxb/results/asap7/jesi_rxb/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rxb_port"
lef = "build/rxb_port/views/rxb_port.lef"
gds = "build/rxb_port/views/rxb_port.gds"
lib = { slow = "build/rxb_port/views/rxb_port_slow.lib", fast = "build/rxb_port/views/rxb_port_fast.lib", typical = "build/rxb_port/views/rxb_port_typical.lib" }

# Crossings between ring_clk and core_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_ring.req"]
reason = "the ring node's request and the register block's acknowledge each pass a two-flop synchroniser (rxb_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the ring node reads whether the core is out of reset through a two-flop synchroniser (rxb_sync) in ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.addr", "u_ring.held_header[15]", "u_ring.wdata"]
reason = "the ring node holds address, write bit and data unchanged from before it raises its request until the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
reason = "the register block holds its read data unchanged from before it raises its acknowledge until the synchronised request falls"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring_rst_n is asserted asynchronously and released through rxb_reset_sync in ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core_rst_n is asserted asynchronously and released through rxb_reset_sync in core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
reason = "each partition releases its resets through its own rxb_reset_sync, which the partition's sign-off judges as reset crossings"

# Scan ports stand in the RTL with outputs tied low, and the chains are
# stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement and re-ordered by clock leaf after the tree"

[[mode]]
name = "func"
sdc = ["flow/constraints/jesi_rxb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/jesi_rxb_shift.sdc"]
