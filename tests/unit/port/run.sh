#!/bin/sh
# Core-side unit tests of the port partition (Icarus)
#
# The partition test drives the core side through rx_path_model.sv, a
# stand-in for rxb_rx_path that offers push() and flush() tasks.

set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=$ROOT/rtl
BUILD=${BUILD:-$ROOT/build/unit/port}
mkdir -p "$BUILD"
status=0

run() {
  name=$1
  shift
  echo "== $name"
  if ! iverilog -g2012 -o "$BUILD/$name.vvp" "$@" > "$BUILD/$name.compile.log" 2>&1; then
    grep -v sorry "$BUILD/$name.compile.log"
    echo "FAIL $name: does not compile"
    status=1
    return
  fi
  timeout 900 vvp -n "$BUILD/$name.vvp" | tee "$BUILD/$name.log"
  if ! grep -q "^PASS $name" "$BUILD/$name.log"; then
    status=1
  fi
}

run tb_seq_check "$HERE/tb_seq_check.sv" "$RTL/rxb_seq_check.sv"
run tb_pause_timers "$HERE/tb_pause_timers.sv" "$RTL/rxb_pause_timers.sv"
run tb_counters "$HERE/tb_counters.sv" "$RTL/rxb_counters.sv"

reset_sync=$RTL/rxb_reset_sync.sv
run tb_port "$HERE/tb_port.sv" "$RTL/rxb_port.sv" "$RTL/rxb_cell_stage.sv" "$RTL/rxb_classify.sv" \
  "$RTL/rxb_seq_check.sv" "$RTL/rxb_pause_timers.sv" "$RTL/rxb_counters.sv" "$reset_sync" \
  "$HERE/rx_path_model.sv"

if [ $status -eq 0 ]; then
  echo "PASS port unit tests"
else
  echo "FAIL port unit tests"
fi
exit $status
