# Clock routes at global route

proc grt_guide_length { net } {
  set total 0
  foreach g [$net getGuides] {
    set b [$g getBox]
    set total [expr { $total + max([$b xMax] - [$b xMin], [$b yMax] - [$b yMin]) }]
  }
  return $total
}

proc grt_clock_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return $nets
}

proc grt_ideal_route { } {
  set t0 [clock seconds]
  global_route -infinite_cap
  utl::info FLW 930 "Global route with unbounded capacity took [expr { [clock seconds] - $t0 }] s."
}

# Repair on routes of unbounded capacity. The stage's own repair timed the
# clock nets that the router had detoured (T16, T16g), so it saw hold misses
# that the shortest routes do not have.
proc grt_clock_repair { } {
  set block [ord::get_db_block]
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_propagated_clock [all_clocks]
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  pin_access
  grt_ideal_route
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_design_helper
  detailed_placement
  grt_ideal_route
  estimate_parasitics -global_routing
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  grt_ideal_route
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  # Keep the clock nets' guides
  set ::grt_kept_guides [dict create]
  foreach net [grt_clock_nets $block] {
    set guides {}
    foreach g [$net getGuides] {
      set b [$g getBox]
      set via [$g getViaLayer]
      lappend guides [list [$g getLayer] $via [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
        [$g isCongested] [$g isConnectedToTerm]]
    }
    dict set ::grt_kept_guides [$net getName] $guides
  }
  utl::info FLW 931 "Kept the unbounded routes of [dict size $::grt_kept_guides] clock nets."
}

# Give each clock net that the bounded route made more than 25% and 10 um
# longer its kept guides back
proc grt_clock_restore { report } {
  set block [ord::get_db_block]
  set out [open $report w]
  puts $out "# Clock nets whose global route exceeded their unbounded route by more than 25% and 10 um,"
  puts $out "# given the unbounded route's guides (flow/scripts/grt_clock_routes.tcl)"
  puts $out "# net routed_um unbounded_um"
  set restored 0
  set checked 0
  foreach net [grt_clock_nets $block] {
    set name [$net getName]
    if { ![dict exists $::grt_kept_guides $name] } {
      close $out
      utl::error FLW 932 "Clock net $name has no kept route: the netlist changed after the unbounded route."
    }
    incr checked
    set kept [dict get $::grt_kept_guides $name]
    set kept_length 0
    foreach guide $kept {
      lassign $guide layer via x0 y0 x1 y1
      set kept_length [expr { $kept_length + max($x1 - $x0, $y1 - $y0) }]
    }
    set length [grt_guide_length $net]
    if { $length <= 1.25 * $kept_length + 10000 } {
      continue
    }
    foreach g [$net getGuides] {
      odb::dbGuide_destroy $g
    }
    foreach guide $kept {
      lassign $guide layer via x0 y0 x1 y1 congested term
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      set g [odb::dbGuide_create $net $layer $via $rect $congested]
      $g setIsConnectedToTerm $term
    }
    puts $out [format "%s %.1f %.1f" $name [expr { $length / 1000.0 }] [expr { $kept_length / 1000.0 }]]
    incr restored
  }
  puts $out "# $restored of $checked clock nets given their unbounded route"
  close $out
  utl::info FLW 933 "Gave $restored of $checked clock nets their unbounded route's guides (report $report)."
}
