# ECO bookkeeping

# A setting from the level's config, or its default
proc eco_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# Record every instance's master and place, and every net's pins
proc eco_snapshot { block } {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Instances that are new, resized or moved since the snapshot
proc eco_changed_insts { block snapshot } {
  set insts [lindex $snapshot 0]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { ![dict exists $insts $name] || [dict get $insts $name] != $now } {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalise the changed cells alone, then strip the wires of every net whose
# pins changed or moved, so that the router takes those nets and keeps the
# rest. Nets are compared pin by pin, because a removed or bypassed buffer
# changes a net without touching any cell on it.
proc eco_legalise_and_strip { block snapshot } {
  set locked {}
  set changed [eco_changed_insts $block $snapshot]
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the nets to route again
  set changed [eco_changed_insts $block $snapshot]
  set moved [dict create]
  foreach inst $changed {
    dict set moved [$inst getName] 1
  }
  set old_nets [lindex $snapshot 1]
  set stripped 0
  set new_nets 0
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins $inst_name/[[$iterm getMTerm] getName]
      if { [dict exists $moved $inst_name] } {
        set touched 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set name [$net getName]
    if { ![dict exists $old_nets $name] } {
      incr new_nets
      set touched 1
    } elseif { [dict get $old_nets $name] != [lsort $pins] } {
      set touched 1
    }
    if { $touched && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
    if { [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
  utl::info FLW 981 "ECO changed, added or moved [llength $changed] cells and made $new_nets nets; $unrouted nets are left to route, $stripped of them stripped here (the resizer strips the nets that it reconnects)."
  return [llength $changed]
}

# Split the sinks of a clock gate into groups whose bounding box (width
# plus height) is at most limit, by halving along the longer side.
proc eco_compact_groups { sinks limit } {
  set xs [lmap entry $sinks { lindex $entry 1 }]
  set ys [lmap entry $sinks { lindex $entry 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $width + $height <= $limit || [llength $sinks] <= 2 } {
    return [list $sinks]
  }
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [eco_compact_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [eco_compact_groups [lrange $sorted $half end] $limit]]
}

# Give each register-level clock gate whose registers spread wider than
# limit_um (width plus height of their box) a copy of itself beside each
# compact group of them. The copy shares the gate's clock, enable and test
# enable nets, so the logic is unchanged; the group nearest the gate stays
# on it. The partition and bank-pair gates at the taps are left alone.
# Returns the number of copies made.
set ::eco_touched_nets {}
proc eco_split_gated_nets { block limit_um } {
  set limit [expr { round($limit_um * [$block getDbUnitsPerMicron]) }]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && ![regexp {^g_(port|pair)\\?\[\d+\\?\]\.u_gate/} [$inst getName]] } {
      lappend gates $inst
    }
  }
  set copies 0
  set split_gates 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if { $output == "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    if { [llength $sinks] < 2 } {
      continue
    }
    set groups [eco_compact_groups $sinks $limit]
    if { [llength $groups] < 2 } {
      continue
    }
    incr split_gates
    # The group whose middle lies nearest the gate stays on it
    set box [$gate getBBox]
    set gx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set gy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set middles {}
    set best -1
    set best_distance 0
    set index 0
    foreach group $groups {
      set x [expr { round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group])) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group])) }]
      lappend middles [list $x $y]
      set distance [expr { abs($x - $gx) + abs($y - $gy) }]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set master [$gate getMaster]
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      if { $index == $best } {
        continue
      }
      foreach pin {CLK ENA} {
        lappend ::eco_touched_nets [[$gate findITerm $pin] getNet]
      }
      set name "[$gate getName]_split$index"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      lappend ::eco_touched_nets $net $output
      foreach entry [lindex $groups $index] {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $net
      }
      lassign [lindex $middles $index] x y
      $copy setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  utl::info FLW 986 "Split $split_gates clock gates whose registers spread over $limit_um um, with $copies copies."
  return $copies
}

# Clock nets driven by a buffer whose loads lie far from it: give each
# compact group of loads beyond limit_um (width plus height of the box
# from the driver) a buffer of the driver's master, half way between the
# driver and the group, when a load's slew exceeds slew_ps. The clock tree
# builder left one such net (T12: a BUFx16f driving six leaf buffers over
# 115 um, 446 ps at SS against 320). Returns the number of buffers.
proc eco_repeat_clock_nets { block limit_um slew_ps } {
  set unit [$block getDbUnitsPerMicron]
  set limit [expr { round($limit_um * $unit) }]
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net isSpecial] } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if { $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $worst > $slew_ps } {
      lappend candidates [list $net $driver $worst]
    }
  }
  set buffers 0
  foreach entry $candidates {
    lassign $entry net driver worst
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        lassign [$iterm getAvgXY] ok x y
        if { abs($x - $dx) + abs($y - $dy) > $limit } {
          lappend far [list $iterm $x $y]
        }
      }
    }
    if { ![llength $far] } {
      utl::warn FLW 988 "[$net getName] reaches [format %.1f $worst] ps with every load within $limit_um um of its driver."
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    foreach group [eco_compact_groups $far $limit] {
      set x [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]) }]
      set y [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]) }]
      set pins [lmap item $group { get_pins [[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName] }]
      set stem "[string map {/ _ [ _ ] _ \\ {}} [$net getName]]_repeat$buffers"
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr { ($x + $dx) / 2.0 / $unit }] [expr { ($y + $dy) / 2.0 / $unit }]] \
        -buffer_name ${stem}_buffer -net_name $stem
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr buffers
    }
    utl::info FLW 989 "[$net getName]: [format %.1f $worst] ps at its farthest loads; [llength $far] loads moved behind repeaters."
  }
  utl::info FLW 987 "Added $buffers clock repeaters."
  return $buffers
}

# The global router's layer settings as the level's route stage had them.
# The stage applies its PRE_GLOBAL_ROUTE_TCL after FASTROUTE_TCL; at the top
# that gives M6 and M7 every track. E7 ran without it, so the routes of T12
# that it loaded had less room on M6 and M7 than they were routed in, and
# its incremental route of 3,690 nets had not ended after 45 minutes.
# Overflow left after the incremental route goes to the detailed router,
# which reports what it cannot mend. The router's overflow iterations are
# bounded (RXB_ECO_GRT_ITERATIONS, default 5, against the command's 50). In
# E8a, with M6 and M7 set right, the incremental route of 5,018 nets was
# still in its maze routing after 42 minutes, while 643 nets in the shift
# session took about 5 minutes and left an overflow of 88; in E8 the bound
# changed neither that result nor its time.
if { ![info exists ::env(RXB_ECO_GRT_ITERATIONS)] } {
  set ::env(RXB_ECO_GRT_ITERATIONS) 5
}
proc eco_route_layers {} {
  if { [info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) != "" } {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
}

# Whether the functional session runs the plain global route in place of
# an incremental route of the changed nets (RXB_ECO_FULL_GRT). At the top
# the incremental route of E8's 5,018 changed nets was still in its maze
# routing when it was stopped, after 42 minutes in E8a and 33 in E8b. The
# plain global route routes only the nets that have no wires, around the
# wires of the others: 6,353 nets in 8.5 minutes in E8, with an overflow of
# 25 left for the detailed router.
proc eco_full_global_route {} {
  return [expr { [info exists ::env(RXB_ECO_FULL_GRT)] && $::env(RXB_ECO_FULL_GRT) }]
}

# Detailed route of the nets without wires. On a routed database the router
# can stop with DRT-1231 (a pin without an access point) on a net that the
# ECO did not touch but whose wires it rips up near a change; E8's first
# route stopped so on the scan enable pin of a reader FIFO register whose
# clock pin had moved to a new gate copy. A second detailed_route in the
# same session starts from the first one's partial result (E8c: 44,700
# violations after its first iteration), so each attempt is a session of
# its own (the eco-top recipe repeats eco_route.tcl). Before routing, the
# session takes the wires off the nets of every pin that an earlier attempt
# named (free_file), and off the scan nets (SE, SI) of every register whose
# clock net has no wires yet. Their guides stay. On DRT-1231 it adds the
# named pins to free_file and fails; any other error fails as it is.
proc eco_free_pin_net { block pin } {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } {
    error "ECO detailed route: no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

proc eco_detailed_route { block free_file } {
  set freed 0
  set named {}
  if { [file exists $free_file] } {
    set stream [open $free_file]
    set named [split [string trim [read $stream]] "\n"]
    close $stream
    foreach pin $named {
      incr freed [eco_free_pin_net $block $pin]
    }
  }
  set scan_freed 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" || [[$clock getNet] getWire] != "NULL" } {
      continue
    }
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL" } {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr scan_freed
      }
    }
  }
  utl::info FLW 991 "Freed the nets of [llength $named] pins named by earlier attempts ($freed with wires) and $scan_freed scan nets of registers on new clock nets."
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 20 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    return
  }
  set pins [lsort -unique [lmap {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set pin }]]
  if { [string match *DRT-1231* $message] && [llength $pins] } {
    set stream [open $free_file a]
    foreach pin $pins {
      puts $stream $pin
    }
    close $stream
    utl::warn FLW 992 "[llength $pins] pins without access points, added to $free_file: $pins"
  }
  error "ECO detailed route failed: $message"
}

# The parasitics of the nets that the ECO changes. repair_design and
# repair_timing re-estimate each net that they change from the session's
# parasitics source. A session that reads the extracted SPEF has no source
# (EST-0027, E9), so every new or changed net was timed with no wire: the
# resizer saw +8.3 ps of setup slack where sign-off then read -447.2 ps, and
# 502 pins over the slew limit. With the placement source, each changed net
# gets a Steiner estimate while every other net keeps its extracted
# parasitics. repair_timing sets the detailed-routing source on a design
# that it finds routed, and then re-estimates changed nets only from global
# routes, which a session without an incremental global route does not
# have, so that check is answered no in this session. Call it before
# read_spef: it estimates every net, which sets the source up, and the
# extracted parasitics then replace the estimates. The level's config
# turns this on (RXB_ECO_ESTIMATE_CHANGED); the partition's E6 was made
# without it.
proc eco_estimate_changed_nets {} {
  if { ![info exists ::env(RXB_ECO_ESTIMATE_CHANGED)] || !$::env(RXB_ECO_ESTIMATE_CHANGED) } {
    return 0
  }
  estimate_parasitics -placement
  if { [info commands ::rxb_stock_design_is_routed] == "" } {
    rename ::design_is_routed ::rxb_stock_design_is_routed
    proc ::design_is_routed { args } { return 0 }
  }
  utl::info FLW 993 "Nets that the ECO changes get placement estimates; the others keep their extracted parasitics."
  return 1
}

# The trunk's rule on M6 and M7. The deck allows no M6 height and no M7
# width that is an even multiple of the minimum (M6.W.3, M7.W.3), and the
# rule's double width gives one. A routed wire takes its width from the
# net's rule, so the rule gets the default width on both, as it has on M4
# and M5 (drt_top_pre.tcl, which a database routed by the current flow has
# already been through), and the ECO's detailed route draws the wires that
# it makes at the default width. This names the trunk nets whose routed
# wires are still wider.
proc eco_trunk_widths { block } {
  set rule [$block findNonDefaultRule trunk_ndr]
  if { $rule == "NULL" } {
    return 0
  }
  set tech [ord::get_db_tech]
  set wide_nets {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != $rule || [$net getWire] == "NULL" } {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set wide 0
    while { !$wide && [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          continue
        }
        set name [[$shape getTechLayer] getName]
        set width [[$shape getTechLayer] getWidth]
        if { ($name == "M6" || $name == "M7") && min([$shape getDX], [$shape getDY]) > $width } {
          set wide 1
          break
        }
      }
    }
    if { $wide } {
      lappend wide_nets [$net getName]
    }
  }
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule != "NULL" } {
      $layer_rule setWidth [$layer getWidth]
    }
  }
  utl::info FLW 994 "trunk_ndr has the default width on M6 and M7 now; [llength $wide_nets] trunk nets have wider M6 or M7 wires: $wide_nets"
  return [llength $wide_nets]
}

# The clock gates' arcs as sign-off times them. The kit's ICG cells give
# their clock arc the condition (ENA) + (!ENA * SE), and OpenSTA passes no
# rising edge through a gate whose SE is held at 1, so in shift mode the
# registers behind every clock gate were untimed here: E9's shift session
# saw hold at -64.1 ps where sign-off read -211.6 ps (S9: the ring node's
# request into the register block's synchroniser, ring_clk against
# core_clk). Sign-off times the arcs without the condition. Before the
# session reads its Liberty, each corner's sequential libraries are
# replaced by run-time copies without that line, in the objects folder.
# The level's config turns this on (RXB_ECO_ICG_ARCS).
proc eco_liberty_icg_arcs {} {
  if { ![info exists ::env(RXB_ECO_ICG_ARCS)] || !$::env(RXB_ECO_ICG_ARCS) } {
    return 0
  }
  set folder $::env(OBJECTS_DIR)/liberty_icg
  file mkdir $folder
  set copies 0
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    set files {}
    foreach lib $::env($key) {
      if { [string match *_SEQ_* [file tail $lib]] } {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
        if { $removed == 0 } {
          error "eco_liberty_icg_arcs: no clock gate condition in $lib"
        }
        set copy $folder/[file tail $lib]
        set stream [open $copy w]
        puts -nonewline $stream $text
        close $stream
        lappend files $copy
        incr copies
      } else {
        lappend files $lib
      }
    }
    set ::env($key) $files
  }
  if { $copies == 0 } {
    error "eco_liberty_icg_arcs: no sequential library in [join $::env(CORNERS)]"
  }
  puts "Timing the clock gates' arcs without their enable condition, from $copies library copies in $folder."
  return $copies
}

# Nets that an earlier ECO session changed have no wires, only guides, and
# the extracted parasitics of the routed top miss or only partly cover them
# (STA-1651). With the placement source each of them gets an estimate.
proc eco_estimate_unwired_nets { block } {
  if { ![info exists ::env(RXB_ECO_ESTIMATE_CHANGED)] || !$::env(RXB_ECO_ESTIMATE_CHANGED) } {
    return 0
  }
  set estimated 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] != "NULL" || [$net getITermCount] + [$net getBTermCount] < 2 } {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net == "NULL" || $sta_net == "" } {
      error "eco_estimate_unwired_nets: timing has no net [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  utl::info FLW 995 "Estimated the parasitics of $estimated nets without wires."
  return $estimated
}

# Estimate the nets that the clock fixes changed through odb, which the
# resizer does not see change
proc eco_estimate_nets { nets } {
  if { ![info exists ::env(RXB_ECO_ESTIMATE_CHANGED)] || !$::env(RXB_ECO_ESTIMATE_CHANGED) } {
    return 0
  }
  set names [lsort -unique [lmap net $nets { $net getName }]]
  foreach name $names {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  utl::info FLW 996 "Estimated the parasitics of [llength $names] nets that the clock fixes changed."
  return [llength $names]
}

# Route every signal net again after the ECO's repairs, as the level's
# route stage does, and repair once more by the new global routes. A
# global route of the changed nets alone goes around the wires of all the
# others: E12 (T13 with its ECO) read setup at -101.2 ps on its own
# extraction where the ECO's estimates had read -4.1 ps, and slew of
# 801.6 ps at the scan-enable pins of clock gates behind a new slew
# buffer, whose nets had detoured. The route stage's own repair at global route came within
# 10 ps of sign-off on T13 (-60.0 against -69.0 ps). The level's config
# turns this on (RXB_ECO_REROUTE_ALL); the detailed route that follows
# (eco_route.tcl) then routes the whole level.
proc eco_reroute_all { block } {
  set stripped 0
  foreach net [$block getNets] {
    # Keep the clock nets' wires. A global route of the whole level sent
    # clock nets on detours of up to 497.5 um in T16.
    if { [$net getSigType] == "CLOCK" } {
      continue
    }
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  utl::info FLW 969 "Took the wires off $stripped more signal nets, so that every signal net is routed again."
  write_db $::env(RESULTS_DIR)/6_eco_repaired.odb
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_design -slew_margin [eco_setting RXB_ECO_SLEW_MARGIN 40] -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_post_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup_margin [eco_setting RXB_ECO_SETUP_MARGIN $::env(SETUP_SLACK_MARGIN)] \
    -hold_margin [eco_setting RXB_ECO_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)] -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_post_repair_timing.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

# Extra hold margin on the registers that the level's inputs and its
# partitions' outputs reach (RXB_ECO_BOUNDARY_HOLD_MARGIN, in ps, added to
# the session's hold margin as clock uncertainty at their clock pins, for
# this session's repair alone). Sign-off read func hold 16 to 17 ps worse
# than the ECO's timer on these paths (E26: partition cell_data into
# pin_cell_data; T23: fab3_pri_en into the reader), and nowhere else. A
# margin of 25 ps on every endpoint (E28) asked for about 11,000 hold
# buffers, which packed parts of the strip to 84% and stopped the ECO's
# detailed route from converging.
proc eco_boundary_hold_margin { block } {
  set extra [eco_setting RXB_ECO_BOUNDARY_HOLD_MARGIN 0]
  if { $extra <= 0 } {
    return
  }
  set margin [expr { [eco_setting RXB_ECO_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)] + $extra }]
  set outputs {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        lappend outputs $pin
      }
    }
  }
  # Hold paths from the inputs and through the partitions' outputs that
  # end on a register with less than the whole margin. A query's paths
  # are freed by the next query, so each is read at once.
  set clock_pins [dict create]
  foreach query [list [list -from [all_inputs -no_clocks]] [list -through $outputs]] {
    foreach path [find_timing_paths {*}$query -path_delay min -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [$path pin]
      if { [$pin is_top_level_port] } {
        continue
      }
      # A register's or clock gate's clock pin is CLK; a partition's
      # input has none and is left out
      foreach cell_pin [get_pins -of_objects [$pin instance]] {
        if { [$cell_pin port_name] == "CLK" } {
          dict set clock_pins [get_full_name $cell_pin] $cell_pin
        }
      }
    }
  }
  set pins [dict values $clock_pins]
  if { [llength $pins] > 0 } {
    set_clock_uncertainty -hold $extra $pins
  }
  utl::info FLW 949 "Gave [llength $pins] registers with less than $margin ps of hold from the inputs or through the partitions' outputs $extra ps more hold margin."
}
