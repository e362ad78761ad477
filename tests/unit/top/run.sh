#!/bin/sh
# Build and run the top buffer pipeline unit tests with Icarus.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${TOP_BUILD:-/var/cache/jesi-rxb/top}
rtl="$root/rtl"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
failed=0
mkdir -p "$build"

# Copy the SRAM models with plain writes, because the kit's models OR each
# write into the old word. Icarus cannot read their timing checks.
echo "== models: correcting the SRAM write"
for ram in fakeram_256x64 fakeram7_256x32; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
    "$kit/$ram.v" > "$build/$ram.v"
  if grep -q 'mem\[addr_in\]);' "$build/$ram.v"; then
    echo "FAIL: $ram write not corrected"
    exit 1
  fi
done

echo "== tb_top: building"
if ! iverilog -g2012 -o "$build/tb_top.vvp" -s tb_top \
    "$root/tests/unit/top/icg_model.sv" \
    "$build/fakeram_256x64.v" "$build/fakeram7_256x32.v" \
    "$rtl/rxb_sync.sv" "$rtl/rxb_reset_sync.sv" "$rtl/rxb_clock_gate.sv" \
    "$rtl/rxb_bank_pair.sv" "$rtl/rxb_link_ram.sv" "$rtl/rxb_alloc.sv" \
    "$rtl/rxb_queue.sv" "$rtl/rxb_group.sv" "$rtl/rxb_reader.sv" \
    "$rtl/rxb_occupancy.sv" "$rtl/rxb_port_ctrl.sv" "$rtl/rxb_ring_node.sv" \
    "$rtl/rxb_regs.sv" "$rtl/jesi_rxb.sv" \
    "$root/tests/unit/top/port_model.sv" "$root/tests/unit/top/tb_top.sv" \
    > "$build/tb_top.build.log" 2>&1; then
  cat "$build/tb_top.build.log"
  echo "FAIL: tb_top did not build"
  exit 1
fi

for test in ${TESTS:-linerate burst lengths mixed full}; do
  echo "== tb_top: running $test"
  vvp -n "$build/tb_top.vvp" +test=$test > "$build/tb_top.$test.log" 2>&1
  grep -v "^warning: ce_in" "$build/tb_top.$test.log" | grep "^tb_top\|^PASS\|^FAIL\|ERROR" | head -40
  if ! grep -q "^PASS" "$build/tb_top.$test.log" || grep -q "^ERROR" "$build/tb_top.$test.log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: top unit tests"
  exit 1
fi
echo "PASS: top unit tests"
