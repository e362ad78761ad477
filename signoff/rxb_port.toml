include = "signoff/rxb_port.limits.toml"
design = "designs/rxb_port.json"
patience = 2

[files]
synth = "build/rxb_port/results/asap7/rxb_port/base/1_2_yosys.v"
odb = "build/rxb_port/results/asap7/rxb_port/base/6_final.odb"
gds = "build/rxb_port/results/asap7/rxb_port/base/6_final.gds"

# The bench runs the partition inside the top, whose memories need these
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["flow/constraints/rxb_port.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rxb_port_shift.sdc"]
