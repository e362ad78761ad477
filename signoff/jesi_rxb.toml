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

[[mode]]
name = "func"
sdc = ["flow/constraints/jesi_rxb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/jesi_rxb_shift.sdc"]
