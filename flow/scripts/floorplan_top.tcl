# Top floorplan

# Strip geometry in microns. Offsets are multiples of 0.432 um in x and
# 2.16 um in y, so that the partitions' M4 and M5 tracks and the rows line
# up with the top's. The south strip leaves rows for the port buffers, the
# north strip (the rest of the height) for the readers' output stages.
set edge 2.16
set south_strip 4.32
set channel 8.64
set boundary_strip 6.48
set bank_channel 8.208

# The west and east columns hold readers 0 and 3, sized from their cell
# area at this utilisation
set column_utilisation 0.5

# Place the macros, then the pins that follow them
source flow/scripts/macros_top.tcl
source flow/scripts/pins_top.tcl

# Fence each pair's address and data registers into its channel. They are
# found as the drivers of the banks' inputs, through at most one inverter.
foreach pair $pair_names {
  lassign [dict get $pairs $pair] west east
  set drivers [dict create]
  foreach bank [list $west $east] {
    foreach iterm [$bank getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      if { [string match clk [[$iterm getMTerm] getName]] } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set source [$driver getInst]
      dict set drivers [$source getName] $source
      if { ![regexp {^(INV|BUF)} [[$source getMaster] getName]] } {
        continue
      }
      foreach term [$source getITerms] {
        if { [$term isInputSignal] && [$term getNet] != "NULL" } {
          set upstream [[$term getNet] getFirstOutput]
          if { $upstream != "NULL" } {
            dict set drivers [[$upstream getInst] getName] [$upstream getInst]
          }
        }
      }
    }
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set region [odb::dbRegion_create $block "channel_[string map {/ _ . _ \[ _ \] _ \\ {}} $pair]"]
  odb::dbBox_create $region [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "[$region getName]_registers"]
  dict for {name inst} $drivers {
    if { [[$inst getMaster] isBlock] || [string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    $group addInst $inst
  }
  utl::info FLW 933 "[$region getName]: [dict size $drivers] register and driver cells fenced."
}
