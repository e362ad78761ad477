include = "signoff/jesi_rxb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jesi_rxb/results/asap7/jesi_rxb/base/1_2_yosys.v"
odb = "build/jesi_rxb/results/asap7/jesi_rxb/base/6_final.odb"
gds = "build/jesi_rxb/results/asap7/jesi_rxb/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rxb_port"
lef = "build/rxb_port/views/rxb_port.lef"
gds = "build/rxb_port/views/rxb_port.gds"
lib = { slow = "build/rxb_port/views/rxb_port_slow.lib", fast = "build/rxb_port/views/rxb_port_fast.lib", typical = "build/rxb_port/views/rxb_port_typical.lib" }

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
