#!/usr/bin/env bash
# Lost reset fault case
set -uo pipefail
cd "$(dirname "$0")/../.."

build=/var/cache/jesi-rxb/reset/fault
rm -rf "$build/rtl"
mkdir -p "$build"
cp -r rtl "$build/rtl"

# Drop the reset of the reader's output valid register
echo "fault_lost_reset: removing the reset of out_valid in rtl/rxb_reader.sv"
before=$(grep -c '^ *out_valid <= 1.b0;$' "$build/rtl/rxb_reader.sv")
sed -i '/^ *out_valid <= 1.b0;$/d' "$build/rtl/rxb_reader.sv"
after=$(grep -c '^ *out_valid <= 1.b0;$' "$build/rtl/rxb_reader.sv")
if [ "$before" -ne 1 ] || [ "$after" -ne 0 ]; then
  echo "FAIL fault_lost_reset: expected exactly one reset of out_valid, found $before"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the reset check on the copy, which must fail on every fab<q>_valid
tests/reset/run_reset.sh --rtl-root "$build" --build "$build" | tee "$build/run_reset.log"
status=${PIPESTATUS[0]}
missed=0
for port in 0 1 2 3; do
  if ! grep -q "^FAIL fab${port}_valid " "$build/run_reset.log"; then
    echo "fault_lost_reset: fab${port}_valid was not reported"
    missed=1
  fi
done
if [ "$status" -ne 0 ] && [ "$missed" -eq 0 ]; then
  echo "PASS fault_lost_reset: the lost reset shows on fab0_valid to fab3_valid"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL fault_lost_reset: the lost reset was not detected (exit $status)"
echo "0 passed, 1 failed"
exit 1
