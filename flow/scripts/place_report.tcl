# Placed timing and area

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set summary_file $::env(REPORTS_DIR)/3_place_summary.txt

# Write the worst paths at each corner
tee -file $report_file {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1
}
tee -append -file $report_file {
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
}
tee -append -file $report_file {
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}

# Sum setup and hold slack for the registers of each clock. Paths that
# start or end on a hard macro's pin are counted apart, because a partition
# view from placement carries no clock tree yet.
set partitions [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "rxb_port" } {
    dict set partitions [$inst getName] 1
  }
}
proc on_hard_macro { pin partitions } {
  return [dict exists $partitions [file dirname [get_full_name $pin]]]
}
set header [format "%-10s %10s %10s %8s %10s %8s" clock setup_wns setup_tns failing hold_wns failing]
set own_lines [list $header]
set macro_lines [list $header]
foreach clock [lsort [lmap object [all_clocks] { get_property $object name }]] {
  set rows [dict create own [list $clock] macro [list $clock]]
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
    foreach kind {own macro} {
      set worst($kind) ""
      set total($kind) 0.0
      set failing($kind) 0
    }
    foreach path $paths {
      set kind own
      if { [on_hard_macro [get_property $path startpoint] $partitions] \
        || [on_hard_macro [get_property $path endpoint] $partitions] } {
        set kind macro
      }
      set slack [get_property $path slack]
      if { $worst($kind) == "" || $slack < $worst($kind) } {
        set worst($kind) $slack
      }
      if { $slack < 0 } {
        set total($kind) [expr { $total($kind) + $slack }]
        incr failing($kind)
      }
    }
    foreach kind {own macro} {
      set value [expr { $worst($kind) == "" ? "-" : [format %.1f $worst($kind)] }]
      if { $delay == "max" } {
        dict lappend rows $kind $value [format %.1f $total($kind)] $failing($kind)
      } else {
        dict lappend rows $kind $value $failing($kind)
      }
    }
  }
  lappend own_lines [format "%-10s %10s %10s %8s %10s %8s" {*}[dict get $rows own]]
  lappend macro_lines [format "%-10s %10s %10s %8s %10s %8s" {*}[dict get $rows macro]]
}
set lines $own_lines
if { [dict size $partitions] > 0 } {
  lappend lines "" "Paths to and from the partitions:" {*}$macro_lines
}

# Add the utilisation
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && [$master getType] != "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
lappend lines "" [format "cells %d, cell area %.0f um2, macros %.0f um2, core %.0f um2, utilisation %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr { 100 * $cell_area / ($core_area - $macro_area) }]]
lappend lines "Slack in ps: setup at the slow corner, hold at the fast corner, ideal clocks."

set summary [open $summary_file w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
