#!/usr/bin/env bash
# Idle and full-load power of the placed partition
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/power
build=${POWER_BUILD:-/var/cache/jesi-rxb/power}
results=$root/build/rxb_port/results/asap7/rxb_port/base
top_results=$root/build/jesi_rxb/results/asap7/jesi_rxb/base
flow_home=${FLOW_HOME:-/opt/orfs/flow}
warmup=${POWER_WARMUP:-2000}
window=${POWER_WINDOW:-3000}
started=$(date +%s)

say() {
  echo "power: [$(( $(date +%s) - started )) s] $1"
}

fail() {
  echo "FAIL power: $1"
  exit 1
}

# Check the tools and inputs
for tool in openroad verilator iverilog vvp python3 make; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
for file in "$results/3_place.odb" "$results/3_place.sdc" "$root/design.json" \
    "$root/tests/scan/run_scan.py" "$root/tests/scan/write_netlist.tcl" "$root/tests/scan/icg_models.sv" \
    "$root/tests/unit/ctrl/models/ICGx1_ASAP7_75t_R.sv" "$root/tests/reset/sram_models.sv" \
    "$here/power_tb.sv" "$here/power_lane.sv" "$here/power_gate_tb.sv" "$here/power_netlist.py" \
    "$here/power.tcl" "$here/power_summary.py"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$build"
cd "$root" || fail "cannot enter $root"

# Take the typical Liberty files from the flow's platform settings
libs=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG=flow/rxb_port/config.mk \
  print-TC_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^TC_NLDM_LIB_FILES: //p')
[ -n "$libs" ] || fail "no typical Liberty files from the platform"
for lib in $libs; do
  [ -f "$lib" ] || fail "$lib is missing"
done
say "$(echo "$libs" | wc -w) typical Liberty files"

# Write the placed netlist and its cell models
say "writing the netlist of $results/3_place.odb"
SCAN_ODB=$results/3_place.odb SCAN_NETLIST=$build/rxb_port_3_place.v \
  openroad -no_init -no_splash -threads 4 -exit tests/scan/write_netlist.tcl >"$build/write_netlist.log" 2>&1 \
  || fail "netlist not written, see $build/write_netlist.log"
python3 "$here/power_netlist.py" --netlist "$build/rxb_port_3_place.v" --build "$build" \
  || fail "cell models or recorder not written"

# Build the RTL run with the pin recorder, and the netlist replay
rtl_files=$(python3 -c "import json; d = json.load(open('design.json')); \
print(' '.join(d['files'] + [f for f in d['bench']['files'] if f.startswith('rtl/')]))") \
  || fail "cannot read the file list of design.json"
say "building the RTL run with Verilator"
# shellcheck disable=SC2086
verilator --binary --timing --top-module power_tb -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --build-jobs 4 --threads 1 -CFLAGS -O1 -Mdir "$build/obj_rtl" \
  tests/unit/ctrl/models/ICGx1_ASAP7_75t_R.sv tests/reset/sram_models.sv "$build/power_probe.sv" $rtl_files \
  "$here/power_lane.sv" "$here/power_tb.sv" >"$build/verilator_rtl.log" 2>&1 \
  || fail "RTL run not built, see $build/verilator_rtl.log"

# Icarus traces the netlist, because Verilator stops with an internal error when it traces these benches.
say "building the netlist replay with Icarus"
iverilog -g2012 -o "$build/gate.vvp" -s power_gate_tb -I"$build" "$build/cell_models.v" "$build/placed_netlist.v" \
  "$here/power_gate_tb.sv" >"$build/iverilog.log" 2>&1 || fail "netlist replay not built, see $build/iverilog.log"

# Run each case: RTL with recorded pins, netlist replay into a VCD, then power
for case in idle load; do
  say "$case: RTL run, $warmup core cycles of warm-up and $window in the window"
  "$build/obj_rtl/Vpower_tb" +case=$case +warmup="$warmup" +window="$window" +pins="$build/${case}_pins.txt" \
    >"$build/${case}_rtl.log" 2>&1 || fail "$case RTL run failed, see $build/${case}_rtl.log"
  grep "^power_tb: fab" "$build/${case}_rtl.log"
  read -r from to < <(sed -n 's/^WINDOW //p' "$build/${case}_rtl.log")
  [ -n "${to:-}" ] || fail "no window in $build/${case}_rtl.log"

  say "$case: netlist replay from $from to $to ps"
  rm -f "$build/$case.vcd"
  vvp -n "$build/gate.vvp" +pins="$build/${case}_pins.txt" +vcd="$build/$case.vcd" +from="$from" +to="$to" \
    >"$build/${case}_gate.log" 2>&1 || fail "$case replay failed, see $build/${case}_gate.log"
  [ -s "$build/$case.vcd" ] || fail "$case replay wrote no VCD"

  say "$case: report_power"
  POWER_LIBS=$libs POWER_ODB=$results/3_place.odb POWER_SDC=$results/3_place.sdc POWER_SCOPE=power_gate_tb/part \
    POWER_VCD=$build/$case.vcd openroad -no_init -no_splash -threads 4 -exit "$here/power.tcl" \
    >"$build/${case}_power.log" 2>&1 || fail "$case power failed, see $build/${case}_power.log"
done

# The top's power is left to its own run once its placed database exists
if [ -f "$top_results/3_place.odb" ]; then
  say "note: $top_results/3_place.odb exists, and the top is not estimated by this script"
else
  say "no placed top database, so the top is not estimated"
fi

python3 "$here/power_summary.py" --build "$build" | tee "$build/power_summary.txt"
status=${PIPESTATUS[0]}
say "finished"
exit "$status"
