#!/usr/bin/env python3
# Bench coverage at both levels

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
# Each level counts the modules of its design file. rxb_sync and
# rxb_reset_sync stand at both levels and count with every instance.
LEVELS = [("jesi_rxb", "design.json"), ("rxb_port", "designs/rxb_port.json")]
MODELS = ["tests/reset/sram_models.sv", "tests/unit/ctrl/models/ICGx1_ASAP7_75t_R.sv"]
THRESHOLD = 90.0
RUN_TIMEOUT = 300


class CoverageError(Exception):
    pass


def say(text):
    print(f"coverage: {text}", flush=True)


def load_json(path):
    try:
        with open(os.path.join(ROOT, path)) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CoverageError(f"cannot read {path}: {error}")


def check_tools():
    for tool in ["verilator", "verilator_coverage", "make"]:
        if shutil.which(tool) is None:
            raise CoverageError(f"{tool} is not on PATH")


def read_levels():
    levels = []
    plusargs = []
    period = None
    for name, path in LEVELS:
        design = load_json(path)
        files = design.get("files") or []
        if not files:
            raise CoverageError(f"{path} lists no RTL files")
        levels.append((name, set(files)))
        for entry in design["bench"]["plusargs"]:
            if entry not in plusargs:
                plusargs.append(entry)
        if period is None:
            period = design["clocks"][0]["period_ns"]
    top = load_json("design.json")
    sources = MODELS + top["files"] + top["bench"]["files"]
    for source in sources:
        if not os.path.isfile(os.path.join(ROOT, source)):
            raise CoverageError(f"{source} is missing")
    return levels, plusargs, period, sources, top["bench"]["top"]


def build(build_dir, sources, bench_top, jobs):
    obj = os.path.join(build_dir, "obj")
    log = os.path.join(build_dir, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--coverage-line", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench_top, "--Mdir", obj, "-o", "bench", "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + sources
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    say(f"building {bench_top} with {version}, line and branch points, {len(sources)} files, log {log}")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(obj, "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CoverageError(f"the bench did not build, see {log}")
    say(f"built in {time.time() - started:.0f} s")
    return binary


def run_name(plusarg):
    return plusarg.replace("+", "").replace(" ", ",")


def run_one(binary, build_dir, plusarg, period):
    name = run_name(plusarg)
    data = os.path.join(build_dir, "runs", f"{name}.dat")
    log = os.path.join(build_dir, "runs", f"{name}.log")
    if os.path.exists(data):
        os.remove(data)

    # Seed 1 gives the traffic of the sign-off runs. A raised error limit
    # lets a failing run reach $finish and write its points.
    command = [binary, "+verilator+seed+1"] + plusarg.split() + [f"+period_ns={period}",
                                                                 f"+verilator+coverage+file+{data}",
                                                                 "+verilator+error+limit+1000"]
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.time() - started
    verdict, passed = judge(log, status)
    return name, verdict, passed, status is not None, seconds, data


def judge(log, status):
    if status is None:
        return f"timed out after {RUN_TIMEOUT} s", False
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        return failure, False
    if any(line == "BENCH PASS" for line in lines):
        return "BENCH PASS", True
    return f"crashed (exit {status}, no BENCH PASS)", False


def holds_points(path):
    if not os.path.isfile(path):
        return False
    with open(path, errors="replace") as handle:
        return any(line.startswith("C '") for line in handle)


# A point is keyed by file, line, column, type and kind, so that the
# parameter variants and instances of one module count as one.
POINT = re.compile(r"^C '(?P<keys>.*)' (?P<count>\d+)$")


def parse_points(path):
    points = {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1 and line.startswith("# SystemC::Coverage"):
                continue
            match = POINT.match(line)
            if not match:
                raise CoverageError(f"{path}:{number}: line not understood: {line[:80]!r}")
            fields = {}
            for pair in match.group("keys").split("\x01"):
                if not pair:
                    continue
                key, _, value = pair.partition("\x02")
                fields[key] = value
            for key in ["f", "l", "t", "page"]:
                if key not in fields:
                    raise CoverageError(f"{path}:{number}: point without '{key}'")
            if fields["t"] not in ("line", "branch"):
                continue
            source = os.path.relpath(fields["f"], ROOT)
            module = fields["page"].split("/", 1)[1].split("__", 1)[0]
            key = (source, int(fields["l"]), fields.get("n", ""), fields["t"], fields.get("o", ""))
            span = fields.get("S", "")
            entry = points.setdefault(key, {"module": module, "count": 0, "span": span})
            entry["count"] += int(match.group("count"))
    if not points:
        raise CoverageError(f"{path} holds no line or branch points")
    return points


def span_lines(span, first):
    lines = set()
    for part in span.split(","):
        if not part:
            continue
        start, _, end = part.partition("-")
        lines.update(range(int(start), int(end or start) + 1))
    return lines or {first}


def read_exclusions(path):
    exclusions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = [part.strip() for part in line.split("|")]
            if len(parts) != 4 or not all(parts):
                raise CoverageError(f"{path}:{number}: expected 'module | kind | text | reason'")
            exclusions.append({"module": parts[0], "kind": parts[1], "text": parts[2], "reason": parts[3],
                               "where": f"{os.path.basename(path)}:{number}", "matched": 0, "uncovered": 0})
    return exclusions


def source_text(cache, source, line):
    if source not in cache:
        with open(os.path.join(ROOT, source), errors="replace") as handle:
            cache[source] = handle.read().split("\n")
    text = cache[source]
    return text[line - 1].strip() if 0 < line <= len(text) else ""


def apply_exclusions(points, exclusions, cache):
    kept = {}
    for key, entry in points.items():
        source, line, _, _, kind = key
        text = source_text(cache, source, line)
        entry["text"] = text
        excluded = False
        for rule in exclusions:
            if rule["module"] == entry["module"] and rule["kind"] in ("*", kind) and rule["text"] in text:
                rule["matched"] += 1
                if entry["count"] == 0:
                    rule["uncovered"] += 1
                excluded = True
        if not excluded:
            kept[key] = entry
    return kept


def measure(points, files):
    modules = {}
    uncovered = []
    for key, entry in points.items():
        source, line, _, kind, _ = key
        if source not in files:
            continue
        module = modules.setdefault(entry["module"], {"file": source, "lines": {}, "branches": [0, 0]})
        if kind == "branch":
            module["branches"][0] += 1
            module["branches"][1] += entry["count"] > 0

        # a line is reached only when every point whose span holds it was
        for number in span_lines(entry["span"], line):
            seen = module["lines"].get(number, True)
            module["lines"][number] = seen and entry["count"] > 0
        if entry["count"] == 0:
            uncovered.append((source, line, entry["module"], key[4] or kind, entry["text"]))
    return modules, sorted(set(uncovered))


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def report_level(name, files, modules, uncovered, out):
    lines_total = sum(len(module["lines"]) for module in modules.values())
    lines_hit = sum(sum(module["lines"].values()) for module in modules.values())
    branches_total = sum(module["branches"][0] for module in modules.values())
    branches_hit = sum(module["branches"][1] for module in modules.values())
    if lines_total == 0:
        raise CoverageError(f"level {name}: no line points in its RTL")
    rows = [f"level {name}", f"{'module':<18} {'lines':>14} {'%':>7} {'branches':>14} {'%':>7}"]
    for module_name in sorted(modules):
        module = modules[module_name]
        total = len(module["lines"])
        hit = sum(module["lines"].values())
        rows.append(f"{module_name:<18} {hit:>6} of {total:<5} {percent(hit, total):>6.1f} "
                    f"{module['branches'][1]:>6} of {module['branches'][0]:<5} "
                    f"{percent(module['branches'][1], module['branches'][0]):>6.1f}")
    line_pct = percent(lines_hit, lines_total)
    branch_pct = percent(branches_hit, branches_total)
    rows.append(f"{'total':<18} {lines_hit:>6} of {lines_total:<5} {line_pct:>6.1f} "
                f"{branches_hit:>6} of {branches_total:<5} {branch_pct:>6.1f}")
    measured = {module["file"] for module in modules.values()}
    bare = sorted(files - measured)
    rows.append(f"files with no line or branch point: {', '.join(bare) if bare else 'none'}")
    rows.append(f"uncovered points of {name}: {len(uncovered)}")
    rows.extend(f"  {source}:{line}  {module}  {kind}  {text}" for source, line, module, kind, text in uncovered)
    for row in rows:
        print(row)
    with open(os.path.join(out, f"{name}.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return line_pct, branch_pct


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of the bench at both levels")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--runs", help="comma-separated run names (test=NAME) to play instead of all")
    parser.add_argument("--exclusions", default=os.path.join(ROOT, "tests", "coverage", "exclusions.txt"))
    parser.add_argument("--reuse", action="store_true", help="measure the data of the last runs again")
    options = parser.parse_args()

    try:
        check_tools()
        levels, plusargs, period, sources, bench_top = read_levels()
        if options.runs:
            wanted = options.runs.split(",")
            unknown = [name for name in wanted if name not in [run_name(plusarg) for plusarg in plusargs]]
            if unknown:
                raise CoverageError(f"unknown runs: {', '.join(unknown)}")
            plusargs = [plusarg for plusarg in plusargs if run_name(plusarg) in wanted]
            say(f"only {len(plusargs)} of the bench runs: {', '.join(run_name(plusarg) for plusarg in plusargs)}")
        exclusions = read_exclusions(options.exclusions)
        build_dir = os.path.abspath(options.build)
        os.makedirs(os.path.join(build_dir, "runs"), exist_ok=True)

        # build once, then play every run
        if options.reuse:
            results = []
            for plusarg in plusargs:
                name = run_name(plusarg)
                data = os.path.join(build_dir, "runs", f"{name}.dat")
                log = os.path.join(build_dir, "runs", f"{name}.log")
                if not os.path.isfile(log):
                    raise CoverageError(f"--reuse: {log} is missing")
                verdict, passed = judge(log, 0)
                say(f"run {name}: {verdict[:100]} (kept from the last play)")
                results.append((name, verdict, passed, True, 0.0, data))
        else:
            binary = build(build_dir, sources, bench_top, options.jobs)
            say(f"playing {len(plusargs)} runs, {options.jobs} at a time")
            with ThreadPoolExecutor(max_workers=options.jobs) as pool:
                jobs = [pool.submit(run_one, binary, build_dir, plusarg, period) for plusarg in plusargs]
                results = []
                for job in jobs:
                    result = job.result()
                    name, verdict, _, _, seconds, data = result
                    say(f"run {name}: {verdict[:100]} ({seconds:.1f} s{'' if holds_points(data) else ', no data'})")
                    results.append(result)

        missing = [result[0] for result in results if not result[3] or not holds_points(result[5])]
        if missing:
            raise CoverageError(f"no coverage data from {', '.join(missing)}")
        failed_runs = [result for result in results if not result[2]]

        # merge and annotate
        merged = os.path.join(build_dir, "merged.dat")
        say(f"merging {len(results)} data files into {merged}")
        subprocess.run(["verilator_coverage", "--write", merged] + [result[5] for result in results], check=True,
                       stdout=subprocess.DEVNULL)
        annotated = os.path.join(build_dir, "annotated")
        shutil.rmtree(annotated, ignore_errors=True)
        subprocess.run(["verilator_coverage", "--annotate", annotated, "--annotate-min", "1", merged], check=True,
                       stdout=subprocess.DEVNULL)

        # measure each level
        cache = {}
        points = apply_exclusions(parse_points(merged), exclusions, cache)
        stale = [rule for rule in exclusions if rule["matched"] == 0]
        for rule in exclusions:
            say(f"excluded {rule['matched']} points ({rule['uncovered']} not reached) of {rule['module']} "
                f"'{rule['text']}' ({rule['where']})")
        if stale:
            raise CoverageError("exclusions that match nothing: " + ", ".join(rule["where"] for rule in stale))
        passed = 0
        failed = 0
        for name, files in levels:
            modules, uncovered = measure(points, files)
            line_pct, branch_pct = report_level(name, files, modules, uncovered, build_dir)
            for what, value in [("lines", line_pct), ("branches", branch_pct)]:
                if value >= THRESHOLD:
                    say(f"PASS {name} {what} {value:.1f}% (at least {THRESHOLD:.0f}%)")
                    passed += 1
                else:
                    say(f"FAIL {name} {what} {value:.1f}% (below {THRESHOLD:.0f}%)")
                    failed += 1

        # A failed run stopped early, so the figures above are not those of the full bench.
        for name, verdict, _, _, _, _ in failed_runs:
            say(f"FAIL run {name} did not pass, its points up to the failure are counted: {verdict[:120]}")
            failed += 1
        say(f"annotated sources in {annotated}, per-level lists in {build_dir}")
    except (CoverageError, subprocess.CalledProcessError, OSError, KeyError, IndexError) as error:
        say(f"FAIL {error}")
        print("coverage: 0 passed, 1 failed")
        return 1
    print(f"coverage: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
