#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
PORT_RESULTS = "build/rxb_port/results/asap7/rxb_port/base"
PORT_REPORTS = "build/rxb_port/reports/asap7/rxb_port/base"
MAX_CHAIN_LENGTH = 1200
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_CELL = re.compile(r"^SDF[HL]x")

start_time = time.time()


def say(text):
    print(f"scan: [{time.time() - start_time:6.1f} s] {text}", flush=True)


def stop(text):
    print(f"FAIL {text}", flush=True)
    print("0 passed, 1 failed", flush=True)
    sys.exit(1)


def run(command, log_path, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
        except OSError as error:
            stop(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        stop(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.assigns = {}


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(plain_name(match.group(1)))
        for statement in match.group(2).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split(" ", 1)[0]
            if keyword in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement)
                if not declared:
                    stop(f"cannot read the declaration '{statement[:80]}' in {path}")
                width = 1 if declared.group(2) is None else abs(int(declared.group(2)) - int(declared.group(3))) + 1
                for name in declared.group(4).split(","):
                    module.ports[plain_name(name)] = (declared.group(1), width)
                    module.port_order.append(plain_name(name))
            elif keyword in ("wire", "reg", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                assigned = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
                if not assigned:
                    stop(f"cannot read the assignment '{statement[:80]}' in {path}")
                module.assigns[plain_name(assigned.group(1))] = plain_name(assigned.group(2))
            else:
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if not instance:
                    stop(f"cannot read the statement '{statement[:80]}' in {path}")
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                    pins[pin] = plain_name(net)
                module.instances[plain_name(instance.group(2))] = (plain_name(instance.group(1)), pins)
        modules[module.name] = module


# Cell models

def build_models(cell_types, instances_of, build, flow_home):
    library_folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(library_folder, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")))
            if len(found) != 1:
                stop(f"expected one {group} {threshold} slow Liberty file in {library_folder}, found {len(found)}")
            libraries.append(found[0])

    # Convert every cell's Liberty function, then keep the ones in use
    liberty_models = os.path.join(build, "liberty_models.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {liberty_models}\n"
    script_path = os.path.join(build, "liberty_models.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", script_path], os.path.join(build, "liberty_models.log"))

    available = {}
    with open(liberty_models) as handle:
        for match in re.finditer(r"^module\s+(\S+)\((.*?)^endmodule\n", handle.read(), flags=re.S | re.M):
            available[match.group(1)] = match.group(0)
    with open(os.path.join(HERE, "icg_models.sv")) as handle:
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule\n", handle.read(), flags=re.S | re.M):
            available[match.group(1)] = match.group(0)

    texts = []
    missing = []
    for cell in sorted(cell_types):
        if cell.startswith("ICG") and cell not in available:
            missing.append(cell)
        elif cell in available and not (cell.startswith("ICG") and "always_latch" not in available[cell]):
            texts.append(available[cell])
        elif PHYSICAL_CELL.match(cell) and all(not pins for _, pins in instances_of[cell]):
            texts.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        stop(f"no model for the cells {' '.join(missing)}")

    models_path = os.path.join(build, "cell_models.v")
    with open(models_path, "w") as handle:
        handle.write("".join(texts))

    directions = {}
    for text in texts:
        name = re.match(r"module\s+(\w+)", text).group(1)
        directions[name] = {pin: direction for direction, pin in
                            re.findall(r"\b(input|output)\s+(?:wire\s+|logic\s+)?(\w+)", text)}
    return models_path, directions


# Clock tracing

def clock_source(module, directions, net, drivers):
    for _ in range(1000):
        if net in module.ports and module.ports[net][0] == "input":
            return net
        if net in module.assigns:
            net = module.assigns[net]
            continue
        driver = drivers.get(net)
        if driver is None:
            return "undriven"
        instance, cell, pins = driver
        if cell.startswith("ICG"):
            net = pins.get("CLK", "")
        elif CLOCK_PASS_CELL.match(cell):
            inputs = [pin for pin in pins if directions.get(cell, {}).get(pin) == "input"]
            if len(inputs) != 1:
                return f"cell {instance}"
            net = pins[inputs[0]]
        else:
            return f"cell {instance}"
    return "loop"


def output_drivers(module, directions):
    drivers = {}
    for instance, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                drivers[net] = (instance, cell, pins)
    return drivers


# Chain records

def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^set scan_chain\((\d+)\) \{(.*)\}\s*$", line)
            if not match:
                stop(f"{path}:{number} is not a chain line")
            names = re.findall(r"\{([^{}]*)\}|(\S+)", match.group(2))
            chains[int(match.group(1))] = [re.sub(r"\\(.)", r"\1", braced or bare) for braced, bare in names]
    if not chains:
        stop(f"{path} lists no chain")
    return chains


def read_chain_summary(path):
    summary = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) registers\s+(\S+) \.\. (\S+)\s*$", line)
            if not match:
                stop(f"{path}:{number} is not a chain summary line")
            summary[int(match.group(1))] = {
                "domain": match.group(2),
                "length": int(match.group(3)),
                "first": re.sub(r"\\(.)", r"\1", match.group(4)),
                "last": re.sub(r"\\(.)", r"\1", match.group(5)),
            }
    return summary


# Patterns

def chain_pattern(chain, length):
    bits = [index % 2 for index in range(64)]
    for position in range(16):
        bits += [1 if bit == position else 0 for bit in range(16)]
    generator = random.Random(1000 + chain)
    while len(bits) < length:
        bits.append(generator.getrandbits(1))
    return bits[:length]


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--odb", default=os.path.join(PORT_RESULTS, "3_place.odb"),
                        help="database to write the netlist from when no --netlist is given")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist, repeated for a top and its partitions")
    parser.add_argument("--verilog", action="append", default=[], help="extra model, such as an SRAM")
    parser.add_argument("--design", default="designs/rxb_port.json", help="design file with clocks and resets")
    parser.add_argument("--chains", action="append", default=[],
                        help="CHAINS.tcl,CHAINS.txt[,OFFSET[,MODULE]] of one stitched level")
    parser.add_argument("--build", default="/var/cache/jesi-rxb/scan")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.chdir(ROOT)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not args.chains:
        args.chains = [f"{PORT_RESULTS}/scan_chains.tcl,{PORT_REPORTS}/scan_chains.txt"]
    chain_specs = []
    for spec in args.chains:
        fields = spec.split(",")
        if len(fields) < 2 or len(fields) > 4:
            stop(f"--chains {spec} is not CHAINS.tcl,CHAINS.txt[,OFFSET[,MODULE]]")
        for path in fields[:2]:
            if not os.path.isfile(path):
                stop(f"chain record {path} is missing")
        chain_specs.append(fields)

    for tool in ("openroad", "yosys", "verilator"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            stop(f"{tool} is not on PATH")
    if not os.path.isfile(args.design):
        stop(f"design file {args.design} is missing")
    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]

    # Write the netlist from the database
    netlists = args.netlist
    if not netlists:
        if not os.path.isfile(args.odb):
            stop(f"database {args.odb} is missing")
        stem = os.path.splitext(os.path.basename(args.odb))[0]
        netlist = os.path.join(build, f"{top}_{stem}.v")
        say(f"writing {netlist} from {args.odb}")
        environment = dict(os.environ, SCAN_ODB=os.path.abspath(args.odb), SCAN_NETLIST=netlist)
        run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
             os.path.join(HERE, "write_netlist.tcl")], os.path.join(build, "write_netlist.log"), environment)
        netlists = [netlist]
    for path in netlists + args.verilog:
        if not os.path.isfile(path):
            stop(f"{path} is missing")

    # Read the netlists
    modules = {}
    for path in netlists:
        say(f"reading {path}")
        read_netlist(path, modules)
    if top not in modules:
        stop(f"no module {top} in {' '.join(netlists)}")
    extra_modules = set()
    for path in args.verilog:
        with open(path) as handle:
            extra_modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    instances_of = {}
    for module in modules.values():
        for cell, pins in module.instances.values():
            if cell not in modules and cell not in extra_modules:
                instances_of.setdefault(cell, []).append((module.name, pins))
    count = sum(len(module.instances) for module in modules.values())
    say(f"{count} instances of {len(instances_of)} cell types in {len(modules)} modules")

    # Build the cell models
    say("converting the Liberty functions into cell models")
    models_path, directions = build_models(set(instances_of), instances_of, build, flow_home)
    say(f"wrote {len(directions)} cell models to {models_path}")

    # Read the chain records
    top_module = modules[top]
    if "scan_in" not in top_module.ports or "scan_out" not in top_module.ports:
        stop(f"{top} has no scan_in or scan_out port")
    width = top_module.ports["scan_in"][1]
    chains = {}
    for fields in chain_specs:
        tcl_path, text_path = fields[0], fields[1]
        offset = int(fields[2]) if len(fields) > 2 else 0
        module_name = fields[3] if len(fields) > 3 else top
        if module_name not in modules:
            stop(f"no module {module_name} for the chains of {tcl_path}")
        lists = read_chain_list(tcl_path)
        summary = read_chain_summary(text_path)
        if set(lists) != set(summary):
            stop(f"{tcl_path} and {text_path} list different chains")
        for index, registers in lists.items():
            chain = offset + index
            if chain in chains or chain >= width:
                stop(f"chain {chain} of {tcl_path} is listed twice or has no scan_in bit")
            chains[chain] = {"registers": registers, "summary": summary[index],
                             "module": module_name, "source": f"{tcl_path} chain {index}"}
    for chain in range(width):
        if chain not in chains:
            stop(f"no chain record for scan_in[{chain}]")
    say(f"{len(chains)} chains recorded, longest {max(len(c['registers']) for c in chains.values())} registers")

    # Check length, domain and the record of each chain
    problems = {chain: [] for chain in chains}
    drivers = {name: output_drivers(module, directions) for name, module in modules.items()}
    for chain, record in sorted(chains.items()):
        module = modules[record["module"]]
        registers = record["registers"]
        summary = record["summary"]
        if len(registers) > MAX_CHAIN_LENGTH:
            problems[chain].append(f"{len(registers)} registers, over {MAX_CHAIN_LENGTH}")
        if summary["length"] != len(registers) or summary["first"] != registers[0] or summary["last"] != registers[-1]:
            problems[chain].append("summary and chain list disagree")
        domains = {}
        for register in registers:
            found = module.instances.get(register)
            if found is None or not SCAN_CELL.match(found[0]):
                problems[chain].append(f"{register} is not a scan register in {module.name}")
                continue
            source = clock_source(module, directions, found[1].get("CLK", ""), drivers[module.name])
            domains.setdefault(source, []).append(register)
        if len(domains) > 1:
            listed = ", ".join(f"{domain} ({len(members)})" for domain, members in sorted(domains.items()))
            problems[chain].append(f"mixes clock domains: {listed}")
        elif domains and summary["domain"] not in domains:
            problems[chain].append(f"clocked by {next(iter(domains))}, recorded as {summary['domain']}")

    # Check that no register sits in two chains
    owner = {}
    for chain, record in sorted(chains.items()):
        for register in record["registers"]:
            key = (record["module"], register)
            if key in owner:
                problems[chain].append(f"{register} is also in chain {owner[key]}")
            owner[key] = chain

    # Write the stimulus and the instance of the design
    longest = max(len(record["registers"]) for record in chains.values())
    pattern_length = max(longest + 128, 64 + 256 + 64)
    cycles = pattern_length + longest + 4
    patterns = {chain: chain_pattern(chain, pattern_length) + [0] * (cycles - pattern_length) for chain in chains}
    stimulus_path = os.path.join(build, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")

    clocks = [clock["port"] for clock in design.get("clocks", [])]
    resets = {}
    for reset in [design.get("reset")] + design.get("more_resets", []):
        if reset:
            resets[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"
    connections = []
    for port in top_module.port_order:
        direction = top_module.ports[port][0]
        if port in clocks:
            value = "test_clock"
        elif port in resets:
            value = resets[port]
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    for port in clocks + list(resets) + ["scan_en", "test_mode"]:
        if port not in top_module.ports:
            stop(f"port {port} of {args.design} is not in the netlist of {top}")
    with open(os.path.join(build, "scan_dut.svh"), "w") as handle:
        handle.write(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n")
    say(f"clocks {' '.join(clocks)} on one 10 ns test clock, scan_en and test_mode high, "
        f"resets inactive, {cycles} shift cycles")

    # Build the simulation
    object_folder = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--timescale", "1ns/1ps", "--build-jobs", str(args.jobs), "--threads", "1",
               "-CFLAGS", "-O0", "--output-split", "3000", "-Mdir", object_folder, f"-I{build}",
               f"-DSCAN_CHAINS={width}", f"-DSCAN_CYCLES={cycles}",
               os.path.join(HERE, "scan_tb.sv"), models_path] + args.verilog + netlists
    say("building the simulation with Verilator")
    run(command, os.path.join(build, "verilator.log"))

    # Shift
    response_path = os.path.join(build, "response.txt")
    say("shifting")
    run([os.path.join(object_folder, "Vscan_tb"), f"+stimulus={stimulus_path}", f"+response={response_path}"],
        os.path.join(build, "simulation.log"))
    with open(response_path) as handle:
        responses = [line.strip() for line in handle if line.strip()]
    if len(responses) != cycles or any(len(line) != width for line in responses):
        stop(f"{response_path} holds {len(responses)} lines, {cycles} of {width} bits expected")

    # Compare each scan_out with its scan_in, once inverted per register
    stream_in = {chain: "".join(str(bit) for bit in patterns[chain][:pattern_length]) for chain in chains}
    stream_out = {chain: "".join(line[width - 1 - chain] for line in responses) for chain in chains}
    flip = str.maketrans("01", "10")
    passed = 0
    failed = 0
    for chain, record in sorted(chains.items()):
        length = len(record["registers"])
        expected = stream_in[chain] if length % 2 == 0 else stream_in[chain].translate(flip)
        if stream_out[chain][length:length + pattern_length] != expected:
            found = "no scan_in pattern comes out"
            for source in sorted(chains):
                for inverted in (False, True):
                    pattern = stream_in[source].translate(flip) if inverted else stream_in[source]
                    lag = stream_out[chain].find(pattern)
                    if lag >= 0:
                        found = (f"scan_in[{source}] comes out after {lag} cycles"
                                 f"{', inverted' if inverted else ''}")
            problems[chain].append(f"pattern not returned after {length} cycles ({found})")
        line = (f"chain {chain:2d}  {record['summary']['domain']:<10} {length:5d} registers  "
                f"{'inverting' if length % 2 else 'true'}")
        if problems[chain]:
            failed += 1
            print(f"FAIL {line}: {'; '.join(problems[chain])}", flush=True)
        else:
            passed += 1
            print(f"PASS {line}", flush=True)

    say(f"finished in {time.time() - start_time:.1f} s")
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
