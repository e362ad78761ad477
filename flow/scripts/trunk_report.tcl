# Clock trunk against the specification

set flat_library 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Trunk of core_clk
set trunk_clock core_clk
set root_buffer ctrunk_root
set level1_buffers {ctrunk_l1_0 ctrunk_l1_1}
set tap_buffers {ctrunk_tap0 ctrunk_tap1 ctrunk_tap2 ctrunk_tap3}
set tap_nets {core_clk_tap0 core_clk_tap1 core_clk_tap2 core_clk_tap3}
set partition_gate_pattern {^g_port\[(\d+)\]\.u_gate/}
set pair_gate_pattern {^g_pair\[(\d+)\]\.u_gate/}
set other_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}

# Limits of the specification, section Clocking (ps, slow corner)
set tap_spread_limit 40
set region_skew_limit 80
set domain_skew_limit 100
set window_low 250
set window_high 350
set rx_insertion_limit 350

set corner slow
set mode func
set report_file $out_dir/trunk_report.txt
set log_file $out_dir/trunk_report.log
set misses {}

# Run the report in a session of its own and check that session's log
if { ![info exists ::env(TRUNK_SESSION)] } {
  file mkdir $out_dir
  set ::env(TRUNK_SESSION) 1
  set channel [open "|sta -no_init -no_splash -exit [info script] 2>@1" r]
  set stream [open $log_file w]
  while { [gets $channel line] >= 0 } {
    puts $stream $line
    if { [regexp {^(trunk|flat): } $line] } {
      puts $line
    }
  }
  close $stream
  set code 0
  if { [catch { close $channel } message options] } {
    set code 1
  }
  set stream [open $log_file]
  set findings [log_findings [read $stream] $log_file]
  close $stream
  foreach finding $findings {
    puts "trunk: FAIL: $finding"
  }
  exit [expr { $code || [llength $findings] }]
}

proc miss { message } {
  global misses
  lappend misses $message
  puts "trunk: MISS: $message"
}

proc latency { pin } {
  return [get_property $pin arrival_max_rise]
}

proc edges_from { vertex roles } {
  set found {}
  set iterator [$vertex out_edge_iterator]
  while { [$iterator has_next] } {
    set edge [$iterator next]
    if { [$edge role] in $roles && ![$edge is_disabled_constant] } {
      lappend found $edge
    }
  }
  $iterator finish
  return $found
}

proc has_check { vertex } {
  return [expr { [llength [edges_from $vertex {setup hold {Reg Clk to Q}}]] > 0 }]
}

# Walk the clock network from a port through wires and cells, and return
# each sink with the last tap and regional gate above it
proc trace_clock { port_name } {
  global root_buffer level1_buffers tap_buffers partition_gate_pattern pair_gate_pattern
  global trunk_path tap_pins reconverging

  set start [sta::get_port_pin [get_ports $port_name]]
  set queue [list [list [lindex [$start vertices] 0] {} {} {}]]
  set visited [dict create]
  set sinks {}
  set others {}
  for { set next 0 } { $next < [llength $queue] } { incr next } {
    lassign [lindex $queue $next] vertex tap region chain
    set pin [$vertex pin]
    if { [dict exists $visited $pin] } {
      incr reconverging
      continue
    }
    dict set visited $pin 1

    # Drivers pass the clock down their net
    if { [$pin is_driver] || [$pin is_top_level_port] && [get_property $pin direction] == "input" } {
      foreach edge [edges_from $vertex wire] {
        lappend queue [list [$edge to] $tap $region $chain]
      }
      continue
    }

    # Loads pass it through their cell, or end it
    set through [edges_from $vertex combinational]
    if { $through == {} } {
      if { [has_check $vertex] } {
        lappend sinks [list $pin $tap $region]
      } else {
        lappend others [list $pin $tap $region]
      }
      continue
    }
    set inst [get_full_name [$pin instance]]
    if { $inst == $root_buffer || $inst in $level1_buffers } {
      lappend chain $inst
    }
    set index [lsearch -exact $tap_buffers $inst]
    if { $index >= 0 } {
      set tap $index
      dict set trunk_path $index $chain
    }
    if { [has_check $vertex] } {
      if { [regexp $partition_gate_pattern $inst -> port] } {
        set region "partition gate $port"
      } elseif { [regexp $pair_gate_pattern $inst -> pair] } {
        set region "pair gate $pair"
      }
    }
    # A cell has one edge a timing arc set, so an output can be named twice
    set outputs [dict create]
    foreach edge $through {
      dict set outputs [[$edge to] pin] [$edge to]
    }
    dict for {output next_vertex} $outputs {
      if { $index >= 0 } {
        dict set tap_pins $index $output
      }
      lappend queue [list $next_vertex $tap $region $chain]
    }
  }
  return [list $sinks $others]
}

proc spread { values } {
  if { $values == {} } {
    return {"" "" ""}
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $low $high [expr { $high - $low }]]
}

proc ps { value } {
  if { $value == "" } {
    return -
  }
  return [format %.1f $value]
}

# Load the routed design as the flat timing does, slow corner and func mode
file mkdir $out_dir
if { [catch {
  set missing [missing_inputs [list $corner] [list $mode]]
  if { [llength $missing] } {
    error "missing [join $missing {, }]"
  }
  set unlinked [load_flat_design $corner]
  if { $unlinked > $max_unlinked } {
    miss "$unlinked unlinked instances"
  }
  if { $use_spef } {
    lassign [read_flat_parasitics $out_dir/trunk_annotation.txt] unannotated partial unannotated_unloaded
    if { $unannotated + $partial > $max_unannotated } {
      miss "$unannotated unannotated and $partial partially annotated drivers"
    }
  } else {
    progress "did NOT read parasitics (--no-spef)"
    miss "parasitics not read"
  }
  read_mode_constraints $mode
} message] } {
  puts "trunk: FAIL: $message"
  exit 1
}

# The windows are targets for the tree as built, so the on-chip-variation
# derates of the SDC are set to 1 here. Flat timing keeps them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Trace core_clk
puts "trunk: tracing $trunk_clock"
set trunk_path [dict create]
set tap_pins [dict create]
set reconverging 0
lassign [trace_clock $trunk_clock] sinks others
if { $reconverging } {
  miss "$reconverging reconverging pins in the $trunk_clock network"
}
if { $sinks == {} } {
  miss "no $trunk_clock sinks found"
}
set stream [open $report_file w]
puts $stream "Clock trunk of jesi_rxb, $corner corner, $mode mode, nominal delays"
if { $use_spef } {
  puts $stream "Parasitics: read, $unannotated unannotated and $partial partially annotated drivers, $unannotated_unloaded more without a load\n"
} else {
  puts $stream "Parasitics: NOT read\n"
}

# Taps
set tap_latencies {}
puts $stream [format "%-14s %-16s %12s  %s" tap net latency_ps "trunk above"]
foreach tap $tap_buffers net $tap_nets index [lsearch -all $tap_buffers *] {
  if { [get_cells -quiet $tap] == "" } {
    miss "the trunk is missing: no instance $tap"
    puts $stream [format "%-14s %-16s %12s  %s" $tap $net - missing]
    continue
  }
  if { ![dict exists $tap_pins $index] } {
    miss "$tap is not on the $trunk_clock network"
    continue
  }
  set pin [dict get $tap_pins $index]
  set driven [get_full_name [get_nets -of_objects $pin]]
  if { $driven != $net } {
    miss "$tap drives $driven, not $net"
  }
  set chain [dict get $trunk_path $index]
  if { [lindex $chain 0] != $root_buffer || [llength $chain] != 2 || [lindex $chain 1] ni $level1_buffers } {
    miss "$tap is not fed through $root_buffer and one of $level1_buffers (found: $chain)"
  }
  set value [latency $pin]
  lappend tap_latencies $value
  puts $stream [format "%-14s %-16s %12s  %s" $tap $driven [ps $value] [join $chain " > "]]
}
lassign [spread $tap_latencies] low high tap_spread
if { $tap_spread != "" && $tap_spread > $tap_spread_limit } {
  miss "tap spread [ps $tap_spread] ps over $tap_spread_limit ps"
}
puts $stream "Tap spread: [ps $tap_spread] ps (limit $tap_spread_limit)\n"

# Regions under each tap
set regions [dict create]
set latencies {}
set outside 0
set untapped 0
foreach sink $sinks {
  lassign $sink pin tap region
  set value [latency $pin]
  lappend latencies $value
  if { $value < $window_low || $value > $window_high } {
    incr outside
  }
  if { $tap == "" } {
    incr untapped
    continue
  }
  if { $region == "" } {
    set region "column $tap top"
  }
  dict lappend regions [list $tap $region] $value
}
if { $untapped } {
  miss "$untapped $trunk_clock sinks are under no tap"
}
puts $stream [format "%-4s %-18s %7s %10s %10s %10s" tap region sinks min_ps max_ps skew_ps]
foreach key [lsort -dictionary [dict keys $regions]] {
  lassign $key tap region
  set values [dict get $regions $key]
  lassign [spread $values] low high skew
  puts $stream [format "%-4s %-18s %7d %10s %10s %10s" $tap $region [llength $values] [ps $low] [ps $high] [ps $skew]]
  if { $skew > $region_skew_limit } {
    miss "$region under tap $tap has [ps $skew] ps skew, over $region_skew_limit ps"
  }
  if { [regexp {partition gate (\d+)} $region -> port] && $port != $tap } {
    miss "$region is under tap $tap"
  }
}

# Every regional gate in the netlist must sit under a tap
set found_regions [lmap key [dict keys $regions] { lindex $key 1 }]
foreach inst [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  set name [get_full_name $inst]
  if { [regexp $partition_gate_pattern $name -> port] } {
    set region "partition gate $port"
  } elseif { [regexp $pair_gate_pattern $name -> pair] } {
    set region "pair gate $pair"
  } else {
    continue
  }
  if { $region ni $found_regions } {
    miss "$region ($name) clocks nothing under a tap"
  }
}

# The whole domain, partition flops included
set registers [all_registers -clock [get_clocks $trunk_clock] -clock_pins]
set traced [dict create]
foreach sink $sinks {
  dict set traced [get_full_name [lindex $sink 0]] 1
}
set unreached 0
foreach pin $registers {
  if { ![dict exists $traced [get_full_name $pin]] } {
    incr unreached
  }
}
if { $unreached } {
  miss "$unreached $trunk_clock register clock pins were not reached by tracing"
}
lassign [spread $latencies] low high domain_skew
if { $high != "" && $high < 1.0 } {
  miss "$trunk_clock insertion is zero at every sink, so the clocks are ideal and no trunk was built"
}
if { $domain_skew == "" || $domain_skew > $domain_skew_limit } {
  miss "$trunk_clock domain skew [ps $domain_skew] ps, limit $domain_skew_limit ps"
}
if { $outside } {
  miss "$outside $trunk_clock sinks outside $window_low to $window_high ps"
}
puts $stream "\n$trunk_clock domain: [llength $latencies] sinks, [ps $low] to [ps $high] ps, skew [ps $domain_skew] ps (limit $domain_skew_limit)"
puts $stream "Sinks outside $window_low to $window_high ps: $outside (limit 0)"
puts $stream "Clock loads without a timing check: [llength $others]"
foreach other [lrange $others 0 19] {
  puts $stream "  [get_full_name [lindex $other 0]]"
}

# The other clocks
puts $stream "\n[format "%-10s %7s %10s %10s %10s" clock sinks min_ps max_ps skew_ps]"
foreach clock $other_clocks {
  lassign [trace_clock $clock] clock_sinks -
  set values [lmap sink $clock_sinks { latency [lindex $sink 0] }]
  lassign [spread $values] low high skew
  puts $stream [format "%-10s %7d %10s %10s %10s" $clock [llength $values] [ps $low] [ps $high] [ps $skew]]
  if { $values == {} } {
    miss "no $clock sinks found"
  } elseif { [string match rx_clk* $clock] && $high > $rx_insertion_limit } {
    miss "$clock insertion [ps $high] ps, over $rx_insertion_limit ps"
  }
}

puts $stream "\nMisses: [llength $misses]"
foreach message $misses {
  puts $stream "  $message"
}
close $stream

set tap_summary [expr { [llength $tap_latencies] ? [join [lmap value $tap_latencies { ps $value }] /] : "-" }]
puts "trunk: taps $tap_summary ps, spread [ps $tap_spread] ps, domain skew [ps $domain_skew] ps, $outside sinks outside the window"
if { [llength $misses] } {
  puts "trunk: FAIL, [llength $misses] misses, see $report_file"
  exit 1
}
puts "trunk: pass, $report_file"
exit 0
