#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$root
build=/var/cache/jesi-rxb/reset
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl-root) rtl_root=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "FAIL reset_x: unknown option $1"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
done
icg_model=$root/tests/unit/ctrl/models/ICGx1_ASAP7_75t_R.sv
mkdir -p "$build"
started=$(date +%s)

fail() {
  echo "FAIL reset_x: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tools and sources
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -f "$root/design.json" ] || fail "design.json is missing"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
  || fail "cannot read the file list of design.json"
sources=()
for file in $files; do
  [ -f "$rtl_root/$file" ] || fail "$rtl_root/$file is missing"
  sources+=("$rtl_root/$file")
done
for file in "$icg_model" "$root/tests/reset/sram_models.sv" "$root/tests/reset/reset_x_tb.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "reset_x: ${#sources[@]} RTL files from $rtl_root"

# Build
echo "reset_x: building with Icarus"
if ! iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb \
    "$icg_model" "$root/tests/reset/sram_models.sv" "${sources[@]}" "$root/tests/reset/reset_x_tb.sv" \
    >"$build/build.log" 2>&1; then
  cat "$build/build.log"
  fail "the testbench did not build, see $build/build.log"
fi

# Run
echo "reset_x: running"
vvp -n "$build/reset_x.vvp" | tee "$build/run.log"
status=${PIPESTATUS[0]}
echo "reset_x: finished in $(( $(date +%s) - started )) s"

# Take the result from the testbench's own summary line
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
[ -n "$summary" ] || fail "no summary line in $build/run.log"
if [ "$status" -ne 0 ] || [ "${summary#* passed, }" != "0 failed" ]; then
  exit 1
fi
exit 0
