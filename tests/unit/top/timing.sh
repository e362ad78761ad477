#!/usr/bin/env bash
# Logic depth of the top's buffer units at the slow corner, with the flow's
# cell restrictions and wires only inside each unit.
# A quick global placement lets repair_design buffer the high fanouts.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${TOP_BUILD:-/var/cache/jesi-rxb/top}/timing
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
nldm=$platform/lib/NLDM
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
macros=("$nldm/fakeram_256x64.lib" "$nldm/fakeram7_256x32.lib")
liberty_args=""
for lib in "${libs[@]}"; do
  liberty_args="$liberty_args -liberty $lib"
done

failed=0
for unit in ${UNITS:-rxb_reader rxb_alloc rxb_queue rxb_group}; do
  echo "timing: synthesising $unit"
  yosys -q -l "$build/$unit.synth.log" -p "
    read_liberty -lib ${macros[*]}
    read_slang $root/rtl/rxb_bank_pair.sv $root/rtl/rxb_link_ram.sv $root/rtl/$unit.sv --top $unit
    synth -flatten -top $unit
    chformal -remove
    rename -wire
    dfflibmap -liberty $build/SEQ_ss.lib -dont_use DFFHQx4_ASAP7_75t_R
    abc -script +strash;&get,-n;&dch,-f;&nf,-D,600;&put;buffer,-p;upsize,-D,600;dnsize,-D,600;stime,-p $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
    opt_clean -purge
    write_verilog -noattr $build/$unit.v
  " > /dev/null

  cat > "$build/$unit.sta.tcl" <<STA
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach lib [list ${libs[*]} ${macros[*]}] { read_liberty \$lib }
read_verilog $build/$unit.v
link_design $unit
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
initialize_floorplan -utilization 30 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.6
estimate_parasitics -placement
create_clock -name core_clk -period 888.889 [get_ports clk]
foreach pin [get_ports -quiet pair_clk*] { create_generated_clock -name \$pin -source [get_ports clk] -divide_by 1 \$pin }
set_clock_uncertainty ${UNCERTAINTY:-27} [all_clocks]
set inputs [delete_from_list [all_inputs] [get_ports {clk pair_clk*}]]
set_input_delay \$::env(INPUT_DELAY) -clock core_clk \$inputs
set_input_delay 445 -clock core_clk [get_ports -quiet fab_*]
set_output_delay 445 -clock core_clk [get_ports -quiet fab_*]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R \$inputs
set_max_fanout 16 [current_design]
set_false_path -from [get_ports rst_n]
repair_design
repair_timing -setup -repair_tns 0
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -format full -digits 1
report_worst_slack -max -digits 1
STA
  INPUT_DELAY=${INPUT_DELAY:-250} openroad -no_splash -no_init -threads 1 -exit "$build/$unit.sta.tcl" \
    > "$build/$unit.sta.log" 2>&1 || true
  wns=$(awk '/^worst slack/ {print $NF}' "$build/$unit.sta.log")
  echo "timing: $unit worst slack ${wns:-missing} ps"
  if [ -z "$wns" ] || awk -v w="$wns" 'BEGIN { exit !(w < 0) }'; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "timing: FAIL"
  exit 1
fi
echo "timing: PASS"
