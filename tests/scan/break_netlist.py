#!/usr/bin/env python3
# Planted scan faults in a written netlist

import argparse
import re
import sys


def chain_registers(chains, chain):
    with open(chains) as handle:
        for line in handle:
            if line.startswith(f"set scan_chain({chain}) "):
                return [re.sub(r"\\(.)", r"\1", name) for name in re.findall(r"\{([^{}]*)\}", line.split(" ", 2)[2][1:-2])]
    sys.exit(f"break_netlist: no chain {chain} in {chains}")


def si_pin(text, name):
    match = re.search(r"\\" + re.escape(name) + r" \s*\((?:[^;]*?)\.SI\(([^()]*)\)", text)
    if not match:
        sys.exit(f"break_netlist: no SI pin found on {name}")
    return match


def main():
    parser = argparse.ArgumentParser(description="Break a scan chain or cross two scan pins of a macro.")
    parser.add_argument("--chains", help="scan_chains.tcl of the netlist's level")
    parser.add_argument("--bypass", action="append", default=[], metavar="CHAIN:POSITION",
                        help="leave the register at POSITION (from 0) out of CHAIN")
    parser.add_argument("--cross", action="append", default=[], metavar="INSTANCE:PIN:BIT:BIT",
                        help="swap the nets on two bits of a bus pin of a macro instance")
    parser.add_argument("good")
    parser.add_argument("broken")
    args = parser.parse_args()
    with open(args.good) as handle:
        text = handle.read()

    # Move the next register's SI onto the bypassed register's input
    for fault in args.bypass:
        chain, position = (int(field) for field in fault.split(":"))
        names = chain_registers(args.chains, chain)
        bypassed, following = names[position], names[position + 1]
        source_net = si_pin(text, bypassed).group(1)
        target = si_pin(text, following)
        text = text[:target.start(1)] + source_net + text[target.end(1):]
        print(f"break_netlist: chain {chain}: SI of {following} moved to {source_net.strip()}, {bypassed} left out")

    # Swap two bits of a macro's bus pin, given MSB first in the netlist
    for fault in args.cross:
        instance, pin, first, second = fault.split(":")
        block = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\((.*?)\);", text, flags=re.S | re.M)
        if not block:
            sys.exit(f"break_netlist: no instance {instance}")
        bus = re.compile(rf"\.{re.escape(pin)}\(\{{([^{{}}]*)\}}\)").search(text, block.start(1), block.end(1))
        if not bus:
            sys.exit(f"break_netlist: no bus pin {pin} on {instance}")
        nets = [net.strip() for net in bus.group(1).split(",")]
        width = len(nets)
        a, b = width - 1 - int(first), width - 1 - int(second)
        nets[a], nets[b] = nets[b], nets[a]
        text = text[:bus.start(1)] + ",\n    ".join(nets) + text[bus.end(1):]
        print(f"break_netlist: {instance}/{pin}[{first}] and [{second}] swapped ({nets[b]} and {nets[a]})")

    with open(args.broken, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
