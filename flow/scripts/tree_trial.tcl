# Tree trial on the partition's placed database, outside the flow: the
# tree builder alone with the arguments in TRIAL_ARGS, then the tree's cells
# above the clock gates, the arrivals at the slow corner on placement
# estimates, and the power of the whole tree with every clock toggling.
# With TRIAL_OUT set it writes the legalised database and its SDC there,
# for the idle and load power run (tests/power/run_power.sh).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/scripts/cts_pre.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
puts "trial: clock_tree_synthesis $::env(TRIAL_ARGS)"
clock_tree_synthesis {*}$::env(TRIAL_ARGS)
if { [info exists ::env(TRIAL_OUT)] } {
  detailed_placement
  write_db $::env(TRIAL_OUT).odb
  write_sdc $::env(TRIAL_OUT).sdc
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_wns

# Buffers and inverters from each clock port down to the first clock gate
# or register
set block [ord::get_db_block]
proc trial_walk { net } {
  global trial_cells
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] } {
      dict incr trial_cells $master
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { trial_walk [$out getNet] }
      }
    }
  }
}
foreach port {core_clk rx_clk} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } { error "trial: no port $port" }
  set trial_cells [dict create]
  trial_walk [$bterm getNet]
  set count 0
  foreach {master n} $trial_cells { incr count $n }
  puts "trial: $port cells above the gates $count: $trial_cells"
}

# Arrivals at the registers and at the clock gates' clock pins
foreach clock {core_clk rx_clk} {
  set reg {}
  set gate {}
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match SDF* $ref] && ![string match DFF* $ref] && ![string match ICG* $ref] } { continue }
    if { [lsearch [get_full_name [get_property $pin clocks]] $clock] < 0 } { continue }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } { continue }
    if { [string match ICG* $ref] } { lappend gate $arrival } else { lappend reg $arrival }
  }
  if { $reg eq {} || $gate eq {} } { error "trial: no arrivals for $clock" }
  set reg [lsort -real $reg]
  set gate [lsort -real $gate]
  puts [format "trial: %s registers %.1f to %.1f ps (spread %.1f), gates %.1f to %.1f ps" $clock \
    [lindex $reg 0] [lindex $reg end] [expr { [lindex $reg end] - [lindex $reg 0] }] [lindex $gate 0] [lindex $gate end]]
}

# Cells and area of the tree's buffers and loads
set area 0
set count 0
foreach inst [$block getInsts] {
  if { [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match delaybuf* [file tail [$inst getName]]] } {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
    incr count
  }
}
puts [format "trial: tree cells %d, area %.1f um2" $count $area]
set_power_activity -global -activity 0.0
set_power_activity -input -activity 0.0
report_power -scene slow
