# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map register arrays to flip-flops before synth's memory passes, which drop
# constant bit lanes and merge words into wider rows. Mapped first, each word
# keeps the array's name and each bit its index in the RTL. The level's
# config turns this on (RXB_MAP_ARRAYS).
if { [env_var_or_empty RXB_MAP_ARRAYS] == 1 } {
  yosys proc
  memory_collect
  memory_map
}

# Build the argument lists
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
lappend lib_dont_use_args -dont_use DFFHQx4_ASAP7_75t_*

# Decide which module boundaries survive
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Remove what the mapper cannot take
chformal -remove
delete t:\$print

# Name each register after the wire it drives
yosys rename -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Turn reset-over-enable registers into enable-over-reset ones, so that
# clockgate can take them too. The enable becomes (enable | reset).
dfflegalize \
  -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 \
  -cell {$_DFF_???_} 01 -cell {$_DFFE_????_} 01 \
  -cell {$_DFFSR_???_} 01 -cell {$_DFFSRE_????_} 01 \
  -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01 \
  -cell {$_DLATCH_?_} 01
opt_merge
opt_clean

# Gate every register that has an enable. SE is tied low here and
# scan_swap.tcl ties it to scan_en after the floorplan.
set icg_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$icg_cell

# Map registers, keeping DFFHQx4 out because it has no scan twin
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
log_cmd abc {*}$abc_args

# Split buses and clean up
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# Buffer feedthroughs
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
if { [llength [tee -q -s result.string select -list t:DFFHQx4_ASAP7_75t_*]] > 0 } {
  error "DFFHQx4 left in the netlist: it has no scan twin"
}

# Write netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
