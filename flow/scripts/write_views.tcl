# Partition timing view and abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

# Read the constraints as the top will see the pins. The SDC leaves out its
# driving cells under RXB_NO_DRIVERS, because a view counts the clock
# driver into every arc and would give the top 25 ps of false hold margin.
if { ![info exists ::env(RXB_NO_DRIVERS)] } {
  utl::error FLW 960 "Views must be written with RXB_NO_DRIVERS set."
}
set ::clock_tree_built 1
read_sdc $::env(RXB_FLOW_SDC)
if { [file exists $::env(RESULTS_DIR)/$source.spef] } {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  utl::warn FLW 961 "No parasitics for $source, so the view uses placement estimates."
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Write the model without source latency, which the top adds itself
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
