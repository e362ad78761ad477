#!/usr/bin/env python3
# Placed partition for the activity run

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan"))
import run_scan  # noqa: E402

PLACED_MODULE = "rxb_port_placed"
CLOCKS = ["core_clk", "rx_clk"]

# Only port 0 writes, 100 ps after each edge of either clock, when its inputs have settled.
RECORDER = """
  int pins_file = 0;
  string pins_path;
  string scope;

  initial begin
    scope = $sformatf("%m");
    if ($value$plusargs("pins=%s", pins_path) && scope.substr(scope.len() - 15, scope.len() - 1) == "u_port0.u_probe")
      pins_file = $fopen(pins_path, "w");
  end

  real core_stamp;
  real rx_stamp;

  // Copy $realtime before scaling it, because the simulator truncates it inside a product
  always @(posedge core_clk) if (pins_file != 0) begin
    #0.1;
    core_stamp = $realtime;
    $fwrite(pins_file, "%0.0f %h\\n", core_stamp * 1000.0, VECTOR);
  end

  always @(posedge rx_clk) if (pins_file != 0) begin
    #0.1;
    rx_stamp = $realtime;
    $fwrite(pins_file, "%0.0f %h\\n", rx_stamp * 1000.0, VECTOR);
  end

  final if (pins_file != 0) $fclose(pins_file);
"""


def range_of(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def main():
    parser = argparse.ArgumentParser(description="Cell models, pin recorder and replay instance of the placed partition.")
    parser.add_argument("--netlist", required=True, help="netlist written from the placed database")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # Read the netlist and model its cells from Liberty
    modules = {}
    run_scan.read_netlist(args.netlist, modules)
    if "rxb_port" not in modules:
        run_scan.stop(f"no module rxb_port in {args.netlist}")
    top = modules["rxb_port"]
    instances_of = {}
    for name, (cell, pins) in top.instances.items():
        instances_of.setdefault(cell, []).append((name, pins))
    models_path, _ = run_scan.build_models(set(instances_of), instances_of, args.build, flow_home)
    print(f"power: {len(top.instances)} instances of {len(instances_of)} cell types, models in {models_path}")

    # Rename the module, so that it never clashes with the RTL partition
    with open(args.netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"^module\s+rxb_port\b", f"module {PLACED_MODULE}", text, count=1, flags=re.M)
    if count != 1:
        run_scan.stop("cannot rename module rxb_port")
    with open(os.path.join(args.build, "placed_netlist.v"), "w") as handle:
        handle.write(text)

    # Recorder bound into the RTL partition, and the pins of the netlist in the same order
    inputs = [port for port in top.port_order if top.ports[port][0] == "input" and port not in CLOCKS]
    for clock in CLOCKS:
        if top.ports.get(clock, ("", 0))[0] != "input":
            run_scan.stop(f"the netlist has no input {clock}")
    width = sum(top.ports[port][1] for port in inputs)
    declarations = [f"  input logic {range_of(top.ports[port][1])}{port}" for port in CLOCKS + inputs]
    vector = "{" + ", ".join(inputs) + "}"
    with open(os.path.join(args.build, "power_probe.sv"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n\nmodule power_probe (\n" + ",\n".join(declarations) + "\n);\n")
        handle.write(RECORDER.replace("VECTOR", vector))
        handle.write("endmodule\n")

    connections = [f"    .{clock}({clock})" for clock in CLOCKS]
    high = width
    for port in inputs:
        low = high - top.ports[port][1]
        connections.append(f"    .{port}(pins[{high - 1}:{low}])")
        high = low
    for port in top.port_order:
        if top.ports[port][0] == "output":
            connections.append(f"    .{port}({'ack_valid' if port == 'tx_ack_valid' else ''})")
    with open(os.path.join(args.build, "gate_pins.svh"), "w") as handle:
        handle.write(f"  localparam int PIN_BITS = {width};\n")
        handle.write(f"  logic [{width - 1}:0] pins = '0;\n")
        handle.write("  logic ack_valid;\n")
        handle.write(f"  {PLACED_MODULE} part (\n" + ",\n".join(connections) + "\n  );\n")
    print(f"power: {len(inputs)} input ports ({width} bits) recorded and replayed")

if __name__ == "__main__":
    main()
