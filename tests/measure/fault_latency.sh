#!/usr/bin/env bash
# Fault cases of the latency extraction, on edited copies of a bench run
set -uo pipefail
cd "$(dirname "$0")/../.."

source=${1:-build/signoff-bench-top}
out=${MEASURE_OUT:-build/measure}/fault_latency
passed=0
failed=0

if ! ls "$source"/bench/run.*.log >/dev/null 2>&1 || [ ! -f "$source/report.json" ]; then
  echo "FAIL fault_latency: no bench run in $source"
  echo "0 passed, 1 failed"
  exit 1
fi

# Copy the run's logs and report, then let the edit command change the copy
make_case() {
  local case=$1 edit=$2
  rm -rf "${out:?}/$case"
  mkdir -p "$out/$case/bench"
  cp "$source"/bench/run.*.log "$out/$case/bench/"
  cp "$source/report.json" "$out/$case/"
  (cd "$out/$case/bench" && eval "$edit")
}

# Check that the extraction ends as expected and names the figure
expect() {
  local case=$1 status_wanted=$2 pattern=$3
  python3 tests/measure/bench_latency.py "$out/$case" >"$out/$case.log" 2>&1
  local status=$?
  if [ "$status" -eq "$status_wanted" ] && grep -q -- "$pattern" "$out/$case.log"; then
    echo "PASS fault_latency: $case: $(grep -m1 -- "$pattern" "$out/$case.log")"
    passed=$((passed + 1))
  else
    echo "FAIL fault_latency: $case ended with $status, see $out/$case.log"
    failed=$((failed + 1))
  fi
}

make_case complete ":"
expect complete 0 "^PASS xoff_latency_max_cycles: "

make_case ack_over_limit "sed -i 's/^FIGURE ack_latency_max_cycles .*/FIGURE ack_latency_max_cycles 25/' run.test=lengths.log"
expect ack_over_limit 1 "^FAIL ack_latency_max_cycles: 25 core cycles in lengths"

make_case ack_missing "sed -i '/^FIGURE ack_latency_max_cycles/d' run.test=workload.log"
expect ack_missing 1 "^FAIL ack_latency_max_cycles: missing from the runs workload"

# Raise the first rise of the pause run and its figure together
rise='rose at most [0-9]* core cycles after the allocation'
make_case xoff_over_limit "sed -i -e '0,/$rise/s//rose at most 7 core cycles after the allocation/' \
  -e 's/^FIGURE xoff_latency_max_cycles .*/FIGURE xoff_latency_max_cycles 7/' run.test=pause.log"
expect xoff_over_limit 1 "^FAIL xoff_latency_max_cycles: 7 core cycles in pause"

make_case xoff_missing "sed -i '/^FIGURE xoff_latency_max_cycles/d' run.test=pause.log"
expect xoff_missing 1 "^FAIL xoff_latency_max_cycles: no run prints it"

make_case xoff_rise_over_figure "sed -i '0,/$rise/s//rose at most 7 core cycles after the allocation/' run.test=pause.log"
expect xoff_rise_over_figure 1 "^FAIL latency: pause: .* worst 7, against FIGURE xoff_latency_max_cycles"

make_case xoff_rises_missing "sed -i '/$rise/d' run.test=pause.log"
expect xoff_rises_missing 1 "^FAIL latency: pause: 0 XOFF rises"

make_case no_runs "rm -f run.*.log"
expect no_runs 1 "^FAIL latency: no run log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
