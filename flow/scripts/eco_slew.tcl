# Slew ECO on the top's routed and extracted database
#
# The ECO rounds (eco.tcl) repair slew with the resizer, which finds a
# violation on the extracted wire but plans its buffers along the net's
# Steiner tree with estimated wire parasitics. Where the routed wire runs far
# longer than that tree, or on thinner layers, the plan finds nothing to mend
# and the pin stays over the limit. This session reads the same extraction,
# finds every pin over the limit less a margin, and for each such net
# splits the routed wire itself: it walks the wire from the driver to the
# far pins and puts a buffer at the point that halves the routed length
# (two or three buffers where the slew is high). The changed nets are then routed again
# (eco_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_util.tcl
eco_liberty_icg_arcs
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Fillers go before any parasitics are estimated: removed later, they left
# the estimator with invalid nets, and the first insert_buffer stopped
# (EST-0104)
remove_fillers

set ::clock_tree_built 1
source $::env(RXB_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
eco_estimate_changed_nets
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
if { [eco_estimate_unwired_nets $block] > 0 } {
  utl::error FLW 905 "The source has signal nets without wires; the slew ECO needs a routed database."
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/6_slew_electrical_before.rpt

# The limit and the margin (RXB_SLEW_ECO_MARGIN, in percent of the limit)
set slew_limit [expr { [eco_setting RXB_SLEW_LIMIT_PS 320.0] }]
set margin [eco_setting RXB_SLEW_ECO_MARGIN 15]
set target [expr { $slew_limit * (100.0 - $margin) / 100.0 }]
set buffer_cell [eco_setting RXB_SLEW_ECO_BUFFER BUFx4f_ASAP7_75t_L]

# Pins over the target at any corner: the report of violators against a
# design limit set to the target, read back line by line
proc slew_pins_over { target } {
  set_max_transition $target [current_design]
  set file $::env(REPORTS_DIR)/6_slew_over.rpt
  report_check_types -max_slew -violators -digits 3 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack] } {
      if { ![dict exists $pins $pin] || [dict get $pins $pin] < $slew } {
        dict set pins $pin $slew
      }
    }
  }
  return $pins
}

# The report returns the slews in the SDC's time unit (ps)
set over [slew_pins_over $target]
utl::info FLW 906 "[dict size $over] pins over [format %.1f $target] ps (the limit of $slew_limit ps less $margin%)."

# The routed wire of a net as a graph: nodes are the wire's points (x y in
# database units), edges its segments with their lengths. Vias join the
# layers at one point, so nodes are keyed by position alone. The router
# writes each segment as a path of its own, and one segment may end on the
# middle of another, so each segment is split at every node on it.
proc wire_graph { net } {
  set edges [dict create]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $edges
  }
  set segments {}
  set nodes [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    set point [$path cget -point]
    set previous [list [$point getX] [$point getY]]
    dict set nodes $previous 1
    while { [$paths getNextShape $path_shape] } {
      set point [$path_shape cget -point]
      set current [list [$point getX] [$point getY]]
      dict set nodes $current 1
      if { $current != $previous } {
        lappend segments [list $previous $current]
      }
      set previous $current
    }
  }
  foreach node [dict keys $nodes] {
    dict set edges $node {}
  }
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set on [list $a $b]
    if { $ay == $by } {
      set low [expr { min($ax, $bx) }]
      set high [expr { max($ax, $bx) }]
      foreach node [dict keys $nodes] {
        lassign $node x y
        if { $y == $ay && $x > $low && $x < $high } {
          lappend on $node
        }
      }
      set on [lsort -integer -index 0 $on]
    } elseif { $ax == $bx } {
      set low [expr { min($ay, $by) }]
      set high [expr { max($ay, $by) }]
      foreach node [dict keys $nodes] {
        lassign $node x y
        if { $x == $ax && $y > $low && $y < $high } {
          lappend on $node
        }
      }
      set on [lsort -integer -index 1 $on]
    }
    for { set i 1 } { $i < [llength $on] } { incr i } {
      set p [lindex $on [expr { $i - 1 }]]
      set q [lindex $on $i]
      set length [expr { abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1]) }]
      dict lappend edges $p [list $q $length]
      dict lappend edges $q [list $p $length]
    }
  }
  # The router reaches a pin at several access points, which may join only
  # through the pin: tie every node on a pin's box together
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin_node [list pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach node [dict keys $nodes] {
      lassign $node x y
      if { $x >= [$box xMin] - 10 && $x <= [$box xMax] + 10 && $y >= [$box yMin] - 10 && $y <= [$box yMax] + 10 } {
        dict lappend edges $node [list $pin_node 0]
        dict lappend edges $pin_node [list $node 0]
      }
    }
  }
  return $edges
}

# The graph's node nearest to a point
proc nearest_node { edges x y } {
  set best {}
  set best_distance -1
  foreach node [dict keys $edges] {
    if { [lindex $node 0] == "pin" } {
      continue
    }
    set distance [expr { abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Shortest routed path between two nodes, as a list of nodes
proc routed_path { edges from to } {
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  set done [dict create]
  while { [llength $open] } {
    set best_index 0
    set best_distance [dict get $distance [lindex $open 0]]
    for { set i 1 } { $i < [llength $open] } { incr i } {
      set d [dict get $distance [lindex $open $i]]
      if { $d < $best_distance } {
        set best_index $i
        set best_distance $d
      }
    }
    set node [lindex $open $best_index]
    set open [lreplace $open $best_index $best_index]
    if { $node == $to } {
      break
    }
    dict set done $node 1
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      if { [dict exists $done $next] } {
        continue
      }
      set candidate [expr { $best_distance + $length }]
      if { ![dict exists $distance $next] } {
        dict set distance $next $candidate
        dict set previous $next $node
        lappend open $next
      } elseif { $candidate < [dict get $distance $next] } {
        dict set distance $next $candidate
        dict set previous $next $node
      }
    }
  }
  if { ![dict exists $distance $to] } {
    return {}
  }
  set nodes [list $to]
  set node $to
  while { $node != $from } {
    set node [dict get $previous $node]
    set nodes [linsert $nodes 0 $node]
  }
  return $nodes
}

# The point at a fraction of a path's length
proc path_point { nodes fraction } {
  set nodes [lsearch -all -inline -not -index 0 -exact $nodes pin]
  set total 0
  for { set i 1 } { $i < [llength $nodes] } { incr i } {
    set a [lindex $nodes [expr { $i - 1 }]]
    set b [lindex $nodes $i]
    set total [expr { $total + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
  }
  set wanted [expr { $total * $fraction }]
  set walked 0
  for { set i 1 } { $i < [llength $nodes] } { incr i } {
    set a [lindex $nodes [expr { $i - 1 }]]
    set b [lindex $nodes $i]
    set length [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
    if { $length > 0 && $walked + $length >= $wanted } {
      set t [expr { double($wanted - $walked) / $length }]
      return [list [expr { round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])) }] \
        [expr { round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])) }] $total]
    }
    set walked [expr { $walked + $length }]
  }
  set last [lindex $nodes end]
  return [list [lindex $last 0] [lindex $last 1] $total]
}

proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc bterm_xy { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

# Group the pins over the target by net
set net_pins [dict create]
set unresolved {}

# A pin of the report in the database: an instance pin by the timer's
# own name, or a port
proc db_iterm { block name } {
  set sta_pin [get_pins -quiet $name]
  if { [llength $sta_pin] == 1 } {
    return [sta::sta_to_db_pin $sta_pin]
  }
  return NULL
}
foreach pin [dict keys $over] {
  set iterm [db_iterm $block $pin]
  if { $iterm == "NULL" } {
    set bterm [$block findBTerm $pin]
    if { $bterm == "NULL" } {
      lappend unresolved $pin
      continue
    }
    set net [$bterm getNet]
    dict lappend net_pins [$net getName] [list bterm $bterm [dict get $over $pin]]
  } else {
    set net [$iterm getNet]
    dict lappend net_pins [$net getName] [list iterm $iterm [dict get $over $pin]]
  }
}
if { [llength $unresolved] } {
  utl::error FLW 907 "Pins over the target that the database does not name: $unresolved"
}

set_dont_use $::env(DONT_USE_CELLS)
set snapshot [eco_snapshot $block]
source $::env(FASTROUTE_TCL)
eco_route_layers
global_route -start_incremental

set buffers 0
set skipped {}
set log [open $::env(REPORTS_DIR)/6_slew_nets.txt w]
puts $log "net,driver,pins over,worst ps,routed length um,action"

# The driver of a net, as an instance pin or an input port, with its name
# and position
proc net_driver { net } {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    return [list $driver [[$driver getInst] getName]/[[$driver getMTerm] getName] [iterm_xy $driver]]
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list $bterm [$bterm getName] [bterm_xy $bterm]]
    }
  }
  return {}
}

# The pins over the target on each net's far side. A driver whose own
# output is over hands all its pins to the buffers. (A stronger driver by
# replace_cell left the net in a state in which insert_buffer then stopped,
# EST-0104, even after the extraction was read again.)
foreach net_name [dict keys $net_pins] {
  set net [$block findNet $net_name]
  set entries [dict get $net_pins $net_name]
  puts "slew: net $net_name, [llength $entries] pins over"
  set driver_info [net_driver $net]
  if { $driver_info == {} } {
    lappend skipped $net_name
    puts $log "$net_name,none,[llength $entries],,,no driver"
    continue
  }
  lassign $driver_info driver driver_name driver_xy
  set loads {}
  set worst 0
  foreach entry $entries {
    lassign $entry kind term slew
    set worst [expr { max($worst, $slew) }]
    if { $kind == "iterm" && $term != $driver } {
      lappend loads $term
    } elseif { $kind == "bterm" && [$term getIoType] == "OUTPUT" } {
      lappend loads $term
    }
  }
  if { ![llength $loads] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
        lappend entries [list iterm $iterm $worst]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend loads $bterm
        lappend entries [list bterm $bterm $worst]
      }
    }
  }
  if { ![llength $loads] } {
    lappend skipped $net_name
    puts $log "$net_name,$driver_name,[llength $entries],[format %.1f $worst],,no load"
    continue
  }
  # Far pins: split the routed path from the driver to the worst of them
  set edges [wire_graph $net]
  if { ![dict size $edges] } {
    lappend skipped $net_name
    puts $log "$net_name,$driver_name,[llength $entries],[format %.1f $worst],,no routed wire"
    continue
  }
  set worst_load {}
  set worst_load_slew 0
  set load_pins {}
  foreach entry $entries {
    lassign $entry kind term slew
    if { [lsearch -exact $loads $term] < 0 } {
      continue
    }
    if { $kind == "iterm" } {
      lappend load_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set xy [iterm_xy $term]
    } else {
      lappend load_pins [sta::get_port_pin [get_ports [$term getName]]]
      set xy [bterm_xy $term]
    }
    if { $slew > $worst_load_slew } {
      set worst_load_slew $slew
      set worst_load $xy
    }
  }
  set from [nearest_node $edges {*}$driver_xy]
  set to [nearest_node $edges {*}$worst_load]
  set nodes [routed_path $edges $from $to]
  if { [llength $nodes] < 2 } {
    lappend skipped $net_name
    puts $log "$net_name,$driver_name,[llength $entries],[format %.1f $worst],,no routed path"
    continue
  }
  # Wire-dominated slew grows about with the square of the length, so the
  # number of pieces is the square root of the slew over the target, and at
  # least two. The buffer nearest the pins goes in first.
  set pieces [expr { max(2, int(ceil(sqrt($worst_load_slew / $target)))) }]
  set pieces [expr { min($pieces, 4) }]
  # A name part of plain characters: a backslash left in a net name broke
  # the final report's SPEF reader (STA-1670)
  set stem [string map {\\ {} [ _ ] _ / _ $ _ . _} $net_name]
  set current_loads $load_pins
  set length_um 0
  for { set piece [expr { $pieces - 1 }] } { $piece >= 1 } { incr piece -1 } {
    lassign [path_point $nodes [expr { double($piece) / $pieces }]] x y total
    set length_um [expr { double($total) / $dbu }]
    # insert_buffer appends a number to the names that it is given
    set name slew_${stem}_$piece
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    puts "slew: buffer $name at $location for [llength $current_loads] pins"
    set made [insert_buffer -buffer_cell $buffer_cell -load_pins $current_loads -location $location \
      -buffer_name $name -net_name ${name}_net]
    set inst NULL
    if { $made != "" && $made != "NULL" } {
      set inst [sta::sta_to_db_inst $made]
    }
    if { $inst == "NULL" } {
      utl::error FLW 908 "insert_buffer made no $name on $net_name."
    }
    set current_loads [list [get_pins [$inst getName]/A]]
    incr buffers
  }
  puts $log "$net_name,$driver_name,[llength $entries],[format %.1f $worst],[format %.1f $length_um],[expr { $pieces - 1 }] buffers of $buffer_cell"
  flush $log
}
close $log
utl::info FLW 909 "Slew ECO: [dict size $net_pins] nets, $buffers buffers, [llength $skipped] nets left: $skipped"
if { [llength $skipped] } {
  utl::warn FLW 913 "Nets over the target that the slew ECO could not change: $skipped"
}

# Hold on the new paths, then the timing that the route starts from
set_max_transition $slew_limit [current_design]
eco_estimate_unwired_nets $block
repair_timing -hold -hold_margin [eco_setting RXB_SLEW_ECO_HOLD_MARGIN 5] -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3

eco_legalise_and_strip $block $snapshot
write_db $::env(RESULTS_DIR)/6_eco_repaired.odb
global_route -end_incremental -allow_congestion -congestion_iterations $::env(RXB_ECO_GRT_ITERATIONS) -verbose
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
