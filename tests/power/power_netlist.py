#!/usr/bin/env python3
# Gate netlist for the activity run

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan"))
import run_scan  # noqa: E402

# Clocks, the recorder's instance and the output that counts retry messages, for each level
LEVELS = {
    "rxb_port": {"clocks": ["core_clk", "rx_clk"], "probe": "u_port0.u_probe", "ack": "tx_ack_valid"},
    "jesi_rxb": {"clocks": ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk"],
                 "probe": "dut.u_probe", "ack": "tx0_ack_valid"},
}

# Only one instance writes, 100 ps after each edge of any clock, when its inputs have settled.
RECORDER_START = """
  int pins_file = 0;
  string pins_path;
  string scope;

  initial begin
    scope = $sformatf("%m");
    if ($value$plusargs("pins=%s", pins_path) && scope.len() >= SUFFIX_LENGTH
        && scope.substr(scope.len() - SUFFIX_LENGTH, scope.len() - 1) == "SUFFIX")
      pins_file = $fopen(pins_path, "w");
  end

  // Copy $realtime before scaling it, because the simulator truncates it inside a product
"""

RECORDER_CLOCK = """
  real CLOCK_stamp;
  always @(posedge CLOCK) if (pins_file != 0) begin
    #0.1;
    CLOCK_stamp = $realtime;
    $fwrite(pins_file, "%0.0f %h\\n", CLOCK_stamp * 1000.0, VECTOR);
  end
"""


def range_of(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def main():
    parser = argparse.ArgumentParser(description="Cell models, pin recorder and replay instance of a level's netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), default="rxb_port")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist written from the placed or routed database, the level's first")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    level = LEVELS[args.level]
    gate_module = f"{args.level}_gates"

    # Read the netlists and model their cells from Liberty
    modules = {}
    for path in args.netlist:
        run_scan.read_netlist(path, modules)
    if args.level not in modules:
        run_scan.stop(f"no module {args.level} in {args.netlist[0]}")
    top = modules[args.level]
    instances_of = {}
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            if cell not in modules and not cell.startswith("fakeram"):
                instances_of.setdefault(cell, []).append((name, pins))
    models_path, _ = run_scan.build_models(set(instances_of), instances_of, args.build, flow_home)
    count = sum(len(module.instances) for module in modules.values())
    print(f"power: {count} instances of {len(instances_of)} cell types in {len(modules)} modules, "
          f"models in {models_path}")

    # Rename the level's module, so that it never clashes with the RTL
    texts = []
    for index, path in enumerate(args.netlist):
        with open(path) as handle:
            text = handle.read()
        if index == 0:
            text, renamed = re.subn(rf"^module\s+{args.level}\b", f"module {gate_module}", text, count=1, flags=re.M)
            if renamed != 1:
                run_scan.stop(f"cannot rename module {args.level}")
        texts.append(text)
    with open(os.path.join(args.build, "gate_netlist.v"), "w") as handle:
        handle.write("\n".join(texts))

    # Recorder bound into the RTL, and the pins of the netlist in the same order
    clocks = level["clocks"]
    for clock in clocks:
        if top.ports.get(clock, ("", 0))[0] != "input":
            run_scan.stop(f"the netlist has no input {clock}")
    if top.ports.get(level["ack"], ("", 0))[0] != "output":
        run_scan.stop(f"the netlist has no output {level['ack']}")
    inputs = [port for port in top.port_order if top.ports[port][0] == "input" and port not in clocks]
    width = sum(top.ports[port][1] for port in inputs)
    declarations = [f"  input logic {range_of(top.ports[port][1])}{port}" for port in clocks + inputs]
    vector = "{" + ", ".join(inputs) + "}"
    recorder = RECORDER_START.replace("SUFFIX_LENGTH", str(len(level["probe"]))).replace("SUFFIX", level["probe"])
    recorder += "".join(RECORDER_CLOCK.replace("CLOCK", clock).replace("VECTOR", vector) for clock in clocks)
    with open(os.path.join(args.build, "power_probe.sv"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n\nmodule power_probe (\n" + ",\n".join(declarations) + "\n);\n")
        handle.write(recorder)
        handle.write("\n  final if (pins_file != 0) $fclose(pins_file);\nendmodule\n")
    with open(os.path.join(args.build, "power_bind.svh"), "w") as handle:
        handle.write(f"  bind {args.level} power_probe u_probe (.*);\n")

    connections = [f"    .{clock}({clock})" for clock in clocks]
    high = width
    for port in inputs:
        low = high - top.ports[port][1]
        connections.append(f"    .{port}(pins[{high - 1}:{low}])")
        high = low
    for port in top.port_order:
        if top.ports[port][0] == "output":
            connections.append(f"    .{port}({'ack_valid' if port == level['ack'] else ''})")
    with open(os.path.join(args.build, "gate_pins.svh"), "w") as handle:
        handle.write(f"  localparam int PIN_BITS = {width};\n")
        handle.write(f"  logic [{width - 1}:0] pins = '0;\n")
        handle.write("  logic ack_valid;\n")
        handle.write(f"  {gate_module} part (\n" + ",\n".join(connections) + "\n  );\n")
    print(f"power: {len(inputs)} input ports ({width} bits) recorded and replayed")


if __name__ == "__main__":
    main()
