#!/usr/bin/env python3
# Power figures of the idle and load cases

import argparse
import os
import re
import sys

LIMIT_PERCENT = 20.0
MIN_ANNOTATED = 0.95
MIN_LINE_RATE = 99.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Total"]
PARTITIONS = 4


def fail(text):
    print(f"FAIL power: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_case(build, case):
    power = read(os.path.join(build, f"{case}_power.log"))
    rtl = read(os.path.join(build, f"{case}_rtl.log"))
    gate = read(os.path.join(build, f"{case}_gate.log"))
    figures = {"groups": {}, "UNIT": {}, "KIND": {}, "FREE": {}}

    drivers = re.search(r"^Found (\d+) unannotated drivers", power, re.M)
    figures["unannotated_drivers"] = int(drivers.group(1)) if drivers else None

    annotated = re.search(r"^vcd\s+(\d+)", power, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", power, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation in {case}_power.log")
    figures["annotated"] = int(annotated.group(1))
    figures["pins"] = int(annotated.group(1)) + int(unannotated.group(1))

    for group in GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", power, re.M)
        if not row:
            fail(f"no {group} row in {case}_power.log")
        figures["groups"][group] = [float(value) * 1e3 for value in row.groups()]

    for line in power.splitlines():
        fields = line.split("|")
        if len(fields) == 7 and fields[0] in ("UNIT", "KIND", "FREE"):
            figures[fields[0]][fields[1]] = [int(fields[2])] + [float(value) / 1e3 for value in fields[3:]]

    rtl_acks = re.search(r"^ACKS (\d+)", rtl, re.M)
    gate_acks = re.search(r"^ACKS (\d+)", gate, re.M)
    if not rtl_acks or not gate_acks:
        fail(f"no retry message count in the {case} logs")
    figures["acks"] = (int(rtl_acks.group(1)), int(gate_acks.group(1)))
    figures["rates"] = [float(value) for value in re.findall(r"^power_tb: fab\d delivered \d+ frames, ([\d.]+)%", rtl, re.M)]
    return figures


def table(title, rows):
    print(title)
    for row in rows:
        print("  " + row)


def main():
    parser = argparse.ArgumentParser(description="Summarise the power runs.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--mode", choices=["routed", "placed"], required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="idle limit, percent of full load")
    parser.add_argument("--level", choices=["rxb_port", "jesi_rxb"], default="rxb_port")
    parser.add_argument("--partition-build", help="the partition's power build, which the top's figure adds")
    args = parser.parse_args()
    cases = {case: read_case(args.build, case) for case in ("idle", "load")}
    partition = None
    if args.level == "jesi_rxb":
        if not args.partition_build:
            fail("the top needs --partition-build")
        mode = read(os.path.join(args.partition_build, "mode")).strip()
        if mode != args.mode:
            fail(f"the partition's power run in {args.partition_build} is {mode}, not {args.mode}")
        partition = {case: read_case(args.partition_build, case) for case in ("idle", "load")}

    # Check the activity and the replay
    for case, figures in cases.items():
        fraction = figures["annotated"] / figures["pins"]
        print(f"power: {case}: {figures['annotated']} of {figures['pins']} pins annotated from the VCD ({100 * fraction:.1f}%)")
        if fraction < MIN_ANNOTATED:
            fail(f"{case}: only {100 * fraction:.1f}% of the pins annotated")
        if args.mode == "routed":
            if figures["unannotated_drivers"] is None:
                fail(f"{case}: no parasitic annotation report in {case}_power.log")
            print(f"power: {case}: {figures['unannotated_drivers']} drivers without parasitics from the SPEF")
        rtl_acks, gate_acks = figures["acks"]
        print(f"power: {case}: {rtl_acks} retry messages from the RTL, {gate_acks} from the netlist replay")
        if abs(rtl_acks - gate_acks) > 1:
            fail(f"{case}: the netlist replay does not follow the RTL run")
    if not cases["load"]["rates"] or min(cases["load"]["rates"]) < MIN_LINE_RATE:
        fail(f"load case below {MIN_LINE_RATE}% of line rate: {cases['load']['rates']}")
    if any(rate > 0 for rate in cases["idle"]["rates"]):
        fail("frames delivered in the idle case")

    # Figures, in milliwatts
    rows = [f"{'case':<6}{'group':<15}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}"]
    for case, figures in cases.items():
        for group in GROUPS:
            internal, switching, leakage, total = figures["groups"][group]
            rows.append(f"{case:<6}{group:<15}{internal:>10.3f}{switching:>11.3f}{leakage:>10.4f}{total:>10.3f}")
    basis = {"routed": "routed, extracted parasitics, propagated clocks",
             "placed": "placed, estimated wires, ideal clocks"}[args.mode]
    table(f"power: {args.level}, mW ({basis}, typical corner)", rows)

    # Add the partitions to the top, in place of their views' own figures
    totals = {}
    for case, figures in cases.items():
        totals[case] = figures["groups"]["Total"][3]
        if partition:
            views = figures["KIND"].get("partitions", [0, 0, 0, 0, 0])[4]
            memories = figures["KIND"].get("memories", [0, 0, 0, 0, 0])[4]
            own = figures["groups"]["Total"][3] - figures["groups"]["Macro"][3]
            partitions = PARTITIONS * partition[case]["groups"]["Total"][3]
            totals[case] = totals[case] - views + partitions
            print(f"power: {case}: top standard cells {own:.3f} mW, memories {memories:.3f} mW, "
                  f"{PARTITIONS} partitions {partitions:.3f} mW (port 0's figure each), "
                  f"partition views {views:.3f} mW left out, block {totals[case]:.3f} mW")

    idle = totals["idle"]
    load = totals["load"]
    ratio = 100.0 * idle / load
    print(f"FIGURE power_idle_mw {idle:.3f}")
    print(f"FIGURE power_load_mw {load:.3f}")
    print(f"FIGURE power_idle_ratio_pct {ratio:.1f}")
    verdict = "within" if ratio <= args.limit else "above"
    print(f"power: idle is {ratio:.1f}% of full load, {verdict} the {args.limit:g}% limit ({args.mode})")

    # Where the idle power goes
    for label, title, count in (("KIND", "kind", 10), ("UNIT", "unit", 8), ("FREE", "unit, free-clock registers", 8)):
        groups = cases["idle"][label]
        ranked = sorted(groups.items(), key=lambda item: -item[1][4])[:count]
        rows = [f"{'group':<40}{'cells':>7}{'idle mW':>10}{'load mW':>10}"]
        for name, values in ranked:
            loaded = cases["load"][label].get(name, [0, 0, 0, 0, 0])[4]
            rows.append(f"{name:<40}{values[0]:>7}{values[4]:>10.3f}{loaded:>10.3f}")
        table(f"power: idle by {title}", rows)

    if ratio > args.limit:
        fail(f"idle is {ratio:.1f}% of full load, over {args.limit:g}%")
    print(f"PASS power: idle is {ratio:.1f}% of full load")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
