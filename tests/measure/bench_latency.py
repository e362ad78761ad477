#!/usr/bin/env python3
# ACK and XOFF latency from a bench run

import argparse
import glob
import json
import os
import re
import sys

# Limit in core cycles, and whether every run must print the figure
LIMITS = {"ack_latency_max_cycles": (24, True), "xoff_latency_max_cycles": (6, False)}
XOFF_RISE = re.compile(r"tx(\d)_xoff\[(\d)\] rose at most (\d+) core cycles after the allocation of the cell")


def main():
    parser = argparse.ArgumentParser(description="Check the bench's ACK and XOFF latencies against their limits.")
    parser.add_argument("out", nargs="?", default="build/signoff-bench-top",
                        help="folder given to signoff run --out for the bench")
    args = parser.parse_args()
    passed = 0
    failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)

    def finish():
        print(f"{passed} passed, {failed} failed")
        sys.exit(1 if failed else 0)

    # Read every run's log
    logs = sorted(glob.glob(os.path.join(args.out, "bench", "run.*.log")))
    print(f"latency: {len(logs)} run logs in {args.out}/bench")
    if not logs:
        verdict(False, f"latency: no run log in {args.out}/bench")
        finish()
    runs = {}
    for path in logs:
        name = re.sub(r"^run\.(test=)?|\.log$", "", os.path.basename(path))
        with open(path, errors="replace") as handle:
            text = handle.read()
        figures = {}
        for figure, value in re.findall(r"^FIGURE (\w+) (\S+)\s*$", text, flags=re.M):
            try:
                figures[figure] = float(value)
            except ValueError:
                verdict(False, f"latency: {name}: cannot read FIGURE {figure} {value}")
        runs[name] = {"figures": figures, "passed": "BENCH PASS" in text, "xoff_rises": XOFF_RISE.findall(text)}
        if not runs[name]["passed"]:
            verdict(False, f"latency: {name}: the run did not end with BENCH PASS")

    # Take each figure's worst case over the runs
    for figure, (limit, every_run) in LIMITS.items():
        values = {name: run["figures"][figure] for name, run in runs.items() if figure in run["figures"]}
        missing = sorted(name for name in runs if name not in values)
        if not values:
            verdict(False, f"{figure}: no run prints it (limit {limit} core cycles)")
            continue
        if missing and every_run:
            verdict(False, f"{figure}: missing from the runs {' '.join(missing)}")
        worst = max(values, key=values.get)
        print(f"latency: {figure} by run: " + ", ".join(f"{name} {value:g}" for name, value in sorted(values.items())))
        print(f"FIGURE {figure} {values[worst]:g}")
        verdict(values[worst] <= limit, f"{figure}: {values[worst]:g} core cycles in {worst} (limit {limit})")

    # Compare each worst figure with the bench's own report
    report_path = os.path.join(args.out, "report.json")
    reported = {}
    if not os.path.isfile(report_path):
        verdict(False, f"latency: {report_path} is missing")
    else:
        with open(report_path) as handle:
            reported = json.load(handle).get("figures", {})
    for figure in LIMITS:
        logged = [run["figures"][figure] for run in runs.values() if figure in run["figures"]]
        if not logged or not os.path.isfile(report_path):
            continue
        value = reported.get(f"bench_max_{figure}")
        verdict(value is not None and value == max(logged),
                f"latency: report.json gives {value} as the worst {figure}, the logs {max(logged)}")

    # Check every XOFF rise against its run's figure and the limit
    limit = LIMITS["xoff_latency_max_cycles"][0]
    for name, run in sorted(runs.items()):
        rises = run["xoff_rises"]
        figure = run["figures"].get("xoff_latency_max_cycles")
        if not rises and figure is None:
            continue
        for port, priority, cycles in rises:
            print(f"latency: {name}: tx{port}_xoff[{priority}] rose at most {cycles} core cycles after the allocation")
        worst = max((int(cycles) for _, _, cycles in rises), default=None)
        verdict(worst is not None and figure == worst,
                f"latency: {name}: {len(rises)} XOFF rises, worst {worst}, against FIGURE xoff_latency_max_cycles {figure}")
        for port, priority, cycles in rises:
            if int(cycles) > limit:
                verdict(False, f"latency: {name}: tx{port}_xoff[{priority}] rose up to {cycles} core cycles after "
                        f"the allocation (limit {limit})")
    finish()


if __name__ == "__main__":
    main()
