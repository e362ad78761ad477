#!/usr/bin/env bash
# Control unit tests
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/jesi-rxb/ctrl}/unit
rtl=$root/rtl
mkdir -p "$build"

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

# Take the wrappers from rtl/ once they exist
sync_model=$rtl/rxb_sync.sv
if [ ! -f "$sync_model" ]; then
  echo "note: rtl/rxb_sync.sv not found, using the test model"
  sync_model=$here/models/rxb_sync.sv
fi
icg_model=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$icg_model" ]; then
  echo "note: ASAP7 cell model not found, using the behavioural gate"
  icg_model=$here/models/ICGx1_ASAP7_75t_R.sv
fi

# Lint each module
for module in rxb_occupancy rxb_port_ctrl rxb_ring_node rxb_regs rxb_clock_gate; do
  echo "lint: $module"
  verilator --lint-only -Wall --top-module "$module" "$rtl/$module.sv" "$sync_model" \
    "$here/models/ICGx1_ASAP7_75t_R.sv" > "$build/lint_$module.log" 2>&1
  status=$?
  grep -E "^%(Warning|Error)" "$build/lint_$module.log"
  record "lint $module" $status
done

# Simulate with Icarus
simulate() {
  local bench=$1
  shift
  echo "icarus: $bench"
  if ! iverilog -g2012 -o "$build/$bench.vvp" -s "$bench" "$@" "$here/$bench.sv" > "$build/$bench.icarus.log" 2>&1; then
    grep -v "sorry" "$build/$bench.icarus.log"
    record "icarus $bench" 1
    return
  fi
  timeout 600 vvp -n "$build/$bench.vvp" > "$build/$bench.log" 2>&1
  grep -E "^(FAIL|PASS)" "$build/$bench.log"
  grep -q "^PASS $bench" "$build/$bench.log"
  record "icarus $bench" $?
}

simulate tb_port_ctrl "$rtl/rxb_port_ctrl.sv"
simulate tb_clock_gate "$rtl/rxb_clock_gate.sv" "$icg_model"
simulate tb_ring "$rtl/rxb_ring_node.sv" "$rtl/rxb_regs.sv" "$sync_model"
simulate tb_occupancy "$rtl/rxb_occupancy.sv"

# Simulate the engine with Verilator as well
echo "verilator: tb_occupancy"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_occupancy \
     -Mdir "$build/verilator_occupancy" "$rtl/rxb_occupancy.sv" "$here/tb_occupancy.sv" \
     > "$build/tb_occupancy.verilator_build.log" 2>&1; then
  timeout 600 "$build/verilator_occupancy/Vtb_occupancy" > "$build/tb_occupancy.verilator.log" 2>&1
  grep -E "^(FAIL|PASS)" "$build/tb_occupancy.verilator.log"
  grep -q "^PASS tb_occupancy" "$build/tb_occupancy.verilator.log"
  record "verilator tb_occupancy" $?
else
  tail -20 "$build/tb_occupancy.verilator_build.log"
  record "verilator tb_occupancy" 1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
