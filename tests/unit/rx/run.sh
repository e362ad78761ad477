#!/bin/sh
# Build and run the receive path unit tests with Verilator.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${RX_BUILD:-/var/cache/jesi-rxb/rx}
rtl="$root/rtl"
failed=0

run_test() {
  name=$1
  shift
  echo "== $name: building"
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module "$name" \
      -Mdir "$build/$name" "$root/tests/unit/rx/$name.sv" "$@" \
      > "$build/$name.build.log" 2>&1; then
    echo "FAIL: $name did not build, see $build/$name.build.log"
    failed=1
    return
  fi
  echo "== $name: running"
  "$build/$name/V$name" | tee "$build/$name.log"
  if ! grep -q "^PASS" "$build/$name.log"; then
    failed=1
  fi
}

echo "== crc_tables: checking the tap tables"
if ! python3 "$root/tests/unit/rx/crc_tables.py" --check; then
  failed=1
fi

run_test tb_sync "$rtl/rxb_sync.sv" "$rtl/rxb_reset_sync.sv"

run_test tb_rx_path "$rtl/rxb_rx_path.sv" "$rtl/rxb_sync.sv" \
  "$rtl/rxb_reset_sync.sv" "$rtl/rxb_pcs_decode.sv" "$rtl/rxb_deframe.sv" \
  "$rtl/rxb_crc32.sv" "$rtl/rxb_cdc_fifo.sv"

run_test tb_rx_flush "$rtl/rxb_rx_path.sv" "$rtl/rxb_sync.sv" \
  "$rtl/rxb_reset_sync.sv" "$rtl/rxb_pcs_decode.sv" "$rtl/rxb_deframe.sv" \
  "$rtl/rxb_crc32.sv" "$rtl/rxb_cdc_fifo.sv"

echo "== tb_reset_x: building with Icarus"
if iverilog -g2012 -o "$build/tb_reset_x.vvp" -s tb_reset_x \
    "$root/tests/unit/rx/tb_reset_x.sv" "$rtl/rxb_rx_path.sv" "$rtl/rxb_sync.sv" \
    "$rtl/rxb_reset_sync.sv" "$rtl/rxb_pcs_decode.sv" "$rtl/rxb_deframe.sv" \
    "$rtl/rxb_crc32.sv" "$rtl/rxb_cdc_fifo.sv" > "$build/tb_reset_x.build.log" 2>&1; then
  echo "== tb_reset_x: running"
  vvp -n "$build/tb_reset_x.vvp" | tee "$build/tb_reset_x.log"
  if ! grep -q "^PASS" "$build/tb_reset_x.log"; then
    failed=1
  fi
else
  echo "FAIL: tb_reset_x did not build, see $build/tb_reset_x.build.log"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "FAIL: receive path unit tests"
  exit 1
fi
echo "PASS: receive path unit tests"
