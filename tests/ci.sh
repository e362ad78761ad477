#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one check in the background
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}

# Wait for named checks and count them
finish() {
  wait
  for status in "$out"/*.status; do
    local name
    name=$(basename "$status" .status)
    if [ "$(cat "$status")" = "0" ]; then
      echo "ci: pass $name"
      passed=$((passed + 1))
    else
      echo "ci: FAIL $name (log $out/$name.log)"
      tail -n 25 "$out/$name.log" | sed 's/^/    /'
      failed=$((failed + 1))
      failures+=("$name")
    fi
    rm -f "$status"
  done
}

# Function checks and the partition's placement run side by side
start model_tests python3 -m pytest -q tests/test_model.py
start reset_sim make reset-sim
start unit_rx env RX_BUILD=build/ci/unit_rx bash tests/unit/rx/run.sh
start unit_port env BUILD=build/ci/unit_port sh tests/unit/port/run.sh
start signoff_port signoff run signoff/rxb_port.toml --only lock,design,bench,mutants --out build/ci/signoff_rxb_port -j 4
start signoff_top signoff run signoff/jesi_rxb.toml --only lock,design,bench,mutants --out build/ci/signoff_jesi_rxb -j 4
start flow_port make flow-ci NUM_CORES=4 PORT_CORES=4
start coverage make coverage COVERAGE_BUILD=build/ci/coverage
start m6_width env M6_TEST_OUT=build/ci/m6_width bash tests/m6_width/run.sh
finish

# Constraints and taps before routing, at every level
start early_port signoff run signoff/rxb_port.toml --early build/rxb_port/results/asap7/rxb_port/base/3_3_place_gp.odb --out build/ci/early_rxb_port -j 4
start early_top bash -c "make synth-top NUM_CORES=4 PORT_CORES=4 TOP_CORES=4 EARLY_VIEW_SOURCE=3_place && make abstract-port PORT_CORES=4 VIEW_VARIANT=base VIEW_SOURCE=3_place && signoff run signoff/jesi_rxb.toml --early build/jesi_rxb/results/asap7/jesi_rxb/base/1_2_yosys.v --out build/ci/early_jesi_rxb -j 4"
finish

# Scan shift through every chain of the placed partition
start scan_sim make scan-sim SCAN_STAGE=3_place SCAN_LEVELS=rxb_port
finish

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
