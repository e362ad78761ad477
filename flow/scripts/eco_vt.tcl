# Threshold-voltage swap on the routed and extracted ECO result, with no
# change to any wire. The kit's L, R and SL flavours of a cell share one
# layout but for the implant layer, so a swap keeps every pin, and the
# wires and the extraction stay valid. It repairs setup only where it can
# without new cells or new routes: the ECO's own route (eco_route.tcl)
# detours around the routed wires, which its placement estimates do not
# see, so what it leaves is best closed here (S10: -382.7 ps after E10).
# Hold is reported, not repaired: a swap only speeds a cell up.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_util.tcl
eco_liberty_icg_arcs
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

# Time the layout as eco.tcl does, on the source's own extraction
set ::clock_tree_built 1
source $::env(RXB_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
# The resizer's parasitics bookkeeping needs a source ahead of read_spef:
# without one, the first swap crashed in the global router's callback
# (a probe on T13).
eco_estimate_changed_nets
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
if { [eco_estimate_unwired_nets $block] > 0 } {
  utl::error FLW 970 "The source has signal nets without wires; the swap needs a routed database."
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Swap
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin [eco_setting RXB_VT_SETUP_MARGIN 5] -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# Keep only the swaps that leave the layout as it was: the same outline
# and the same pin shapes. Any other change is put back and counted.
proc eco_same_layout { a b } {
  if { [$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight] } {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if { $other == "NULL" } {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [lsort $shapes] != [lsort $other_shapes] } {
      return 0
    }
  }
  return 1
}
if { [llength [$block getInsts]] != [dict size $masters] } {
  utl::error FLW 971 "The swap added or removed cells."
}
set swapped 0
set put_back 0
set flavours [dict create]
foreach inst [$block getInsts] {
  set was [dict get $masters [$inst getName]]
  set now [$inst getMaster]
  if { $was == $now } {
    continue
  }
  if { [eco_same_layout $was $now] } {
    incr swapped
    dict incr flavours "[$was getName] -> [$now getName]"
  } else {
    $inst swapMaster $was
    incr put_back
  }
}
utl::info FLW 972 "Swapped $swapped cells to a faster flavour; put back $put_back changes that alter the layout."

# The resizer gives every net of a cell that it swaps a placement estimate
# in place of its extracted wire (eco_estimate_changed_nets), so its own
# slack after the swap is not the layout's. Read the extraction again: a
# swap changes no wire, and an odb swap keeps each net's extracted
# parasitics.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
utl::info FLW 973 "Slack on the extracted parasitics after the resizer's swaps:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Then swap by the extracted parasitics alone: on the worst path, try each
# cell of the data path in its fastest flavour of the same layout, and keep
# the swap only where the path's slack gains and the worst hold slack stays
# at or above the lesser of its value before and the hold margin.
proc eco_fastest_twin { master } {
  set name [$master getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name all stem flavour] || $flavour == "SL" } {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if { $twin == "NULL" || ![eco_same_layout $master $twin] } {
    return NULL
  }
  return $twin
}
proc eco_worst_setup_path_to { endpoint } {
  return [lindex [find_timing_paths -to $endpoint -path_delay max -sort_by_slack -group_path_count 1] 0]
}
set setup_margin [eco_setting RXB_VT_SETUP_MARGIN 5]
set hold_floor [expr { min([sta::worst_slack -min], [eco_setting RXB_ECO_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)]) }]
set tried [dict create]
set finished [dict create]
set kept 0
set refused 0
for { set round 0 } { $round < 400 } { incr round } {
  # The worst endpoint below the margin that still may gain
  set endpoint ""
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -slack_max $setup_margin] {
    set pin [get_property $path endpoint]
    if { ![dict exists $finished [get_full_name $pin]] } {
      set endpoint $pin
      set insts {}
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if { [$point_pin is_top_level_port] } {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
        if { [lsearch -exact $insts $inst] < 0 } {
          lappend insts $inst
        }
      }
      break
    }
  }
  if { $endpoint == "" } {
    break
  }
  set gained 0
  foreach inst $insts {
    set inst_name [$inst getName]
    if { [dict exists $tried $inst_name] } {
      continue
    }
    dict set tried $inst_name 1
    set was [$inst getMaster]
    set twin [eco_fastest_twin $was]
    if { $twin == "NULL" } {
      continue
    }
    set before [get_property [eco_worst_setup_path_to $endpoint] slack]
    $inst swapMaster $twin
    set after [get_property [eco_worst_setup_path_to $endpoint] slack]
    if { $after > $before + 0.1 && [sta::worst_slack -min] >= $hold_floor } {
      incr kept
      dict incr flavours "[$was getName] -> [$twin getName]"
      set gained 1
      if { $after >= $setup_margin } {
        break
      }
    } else {
      $inst swapMaster $was
      incr refused
    }
  }
  if { !$gained || [get_property [eco_worst_setup_path_to $endpoint] slack] >= $setup_margin } {
    # Nothing more on this endpoint's worst path gains by a swap, or it
    # meets the margin
    dict set finished [get_full_name $endpoint] 1
  }
}
utl::info FLW 974 "Kept $kept swaps on the extracted parasitics, over $round rounds; refused $refused that gained no setup or cost hold."
set report [open $::env(REPORTS_DIR)/6_vt_swaps.txt w]
dict for {change count} $flavours {
  puts $report "$count $change"
}
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format full -digits 1 -group_path_count 3

# Hand the result to the final report and stream-out, with the functional
# case analysis back in place, as eco_route.tcl does
set_case_analysis 0 [get_ports {scan_en test_mode}]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
