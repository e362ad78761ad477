#!/usr/bin/env bash
# Occupancy engine timing at the slow corner
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/jesi-rxb/ctrl}/timing
nldm=${ASAP7_NLDM:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
mkdir -p "$build"

# Unpack the slow-corner libraries
echo "timing: preparing SS RVT libraries"
libs=()
for group in SIMPLE INVBUF AO OA; do
  src=$(ls "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz | head -1)
  zcat "$src" > "$build/${group}_ss.lib"
  libs+=("$build/${group}_ss.lib")
done
cp "$(ls "$nldm"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib | head -1)" "$build/SEQ_ss.lib"
libs+=("$build/SEQ_ss.lib")

# Synthesise the engine alone
echo "timing: synthesising rxb_occupancy"
liberty_args=""
for lib in "${libs[@]}"; do
  liberty_args="$liberty_args -liberty $lib"
done
yosys -q -l "$build/synth.log" -p "
  read_slang ${RTL_FILE:-$root/rtl/rxb_occupancy.sv} --top rxb_occupancy
  synth -flatten -top rxb_occupancy
  rename -wire
  dfflibmap -liberty $build/SEQ_ss.lib -dont_use DFFHQx4_ASAP7_75t_R
  abc -script +strash;&get,-n;&dch,-f;&nf,-D,${ABC_TARGET:-540};&put;buffer,-p;upsize,-D,${ABC_TARGET:-540};dnsize,-D,${ABC_TARGET:-540};stime,-p -dont_use HB1xp67_ASAP7_75t_R -dont_use HB2xp67_ASAP7_75t_R -dont_use HB3xp67_ASAP7_75t_R -dont_use HB4xp67_ASAP7_75t_R $liberty_args
  opt_clean -purge
  write_verilog -noattr $build/rxb_occupancy.v
  stat $liberty_args
" > /dev/null

# Time it from registered inputs to registered outputs
echo "timing: buffering, sizing and timing at 888.889 ps"
lef=${ASAP7_LEF:-/opt/orfs/flow/platforms/asap7/lef}
cat > "$build/sta.tcl" <<STA
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [list ${libs[*]}] { read_liberty \$lib }
read_verilog $build/rxb_occupancy.v
link_design rxb_occupancy
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
create_clock -name core_clk -period 888.889 [get_ports clk]
set_clock_uncertainty 60 [get_clocks core_clk]
# Inputs come from the top's pin registers across half the strip
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay \$::env(INPUT_DELAY) -clock core_clk \$inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R \$inputs
set_max_fanout 16 [current_design]
# The flow builds a buffer tree for the synchronous reset
set_false_path -from [get_ports rst_n]
repair_design
if {[info exists ::env(REPAIR_TIMING)]} { repair_timing -setup -repair_tns 0 }
report_checks -path_delay max -group_path_count 40 -format end -digits 1
report_checks -path_delay max -format full -digits 1
report_tns
report_wns
STA
INPUT_DELAY=${INPUT_DELAY:-250} openroad -no_splash -no_init -threads 1 -exit "$build/sta.tcl" 2>&1 | grep -v "WARNING STA-1212" | tee "$build/sta.log" | tail -60
wns=$(awk '/^wns/ {print $NF}' "$build/sta.log")
echo "timing: worst slack $wns ps with ${INPUT_DELAY:-250} ps input delay"
if awk -v w="$wns" 'BEGIN { exit !(w < 0) }'; then
  echo "timing: FAIL"
  exit 1
fi
echo "timing: PASS"
