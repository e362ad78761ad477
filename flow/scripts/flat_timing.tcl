# Flat timing across the hierarchy

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# Inputs
set main_results [setting FLAT_RESULTS build]
set top_results $main_results/jesi_rxb/results/asap7/jesi_rxb/base
set port_results $main_results/rxb_port/results/asap7/rxb_port/base
set top_netlist [setting FLAT_TOP_NETLIST $top_results/6_final.v]
set port_netlist [setting FLAT_PORT_NETLIST $port_results/6_final.v]
set top_spef [setting FLAT_TOP_SPEF $top_results/6_final.spef]
set port_spef [setting FLAT_PORT_SPEF $port_results/6_final.spef]

set top_design jesi_rxb
set port_design rxb_port
set port_instances {u_port0 u_port1 u_port2 u_port3}
set mode_sdc [dict create \
  func [setting FLAT_SDC_FUNC flow/constraints/jesi_rxb.sdc] \
  shift [setting FLAT_SDC_SHIFT flow/constraints/jesi_rxb_shift.sdc]]
set port_sdc flow/constraints/rxb_port.sdc

set corners [setting FLAT_CORNERS "slow fast typical"]
set modes [setting FLAT_MODES "func shift"]
set out_dir [setting FLAT_OUT build/flat]
set jobs [setting FLAT_JOBS 1]
set path_count 5
set max_unlinked [setting FLAT_MAX_UNLINKED 0]
set max_unannotated [setting FLAT_MAX_UNANNOTATED 10]
set max_spef_warnings [setting FLAT_MAX_SPEF_WARNINGS 0]
set violation_cap 10000

# Switches
set use_spef 1
foreach switch [setting FLAT_ARGS ""] {
  switch -- $switch {
    --no-spef { set use_spef 0 }
    default { error "flat: unknown switch $switch" }
  }
}

proc progress { message } {
  puts "flat: $message"
  flush stdout
}

proc corner_libs { corner } {
  set name FLAT_LIBS_[string toupper $corner]
  if { ![info exists ::env($name)] || [llength $::env($name)] == 0 } {
    error "no Liberty list for the $corner corner (set $name)"
  }
  return $::env($name)
}

proc missing_inputs { corner_list mode_list } {
  global top_netlist port_netlist top_spef port_spef use_spef mode_sdc port_sdc
  set files [list $top_netlist $port_netlist $port_sdc]
  if { $use_spef } {
    lappend files $top_spef $port_spef
  }
  foreach mode $mode_list {
    if { ![dict exists $mode_sdc $mode] } {
      error "unknown mode $mode"
    }
    lappend files [dict get $mode_sdc $mode]
  }
  foreach corner $corner_list {
    lappend files {*}[corner_libs $corner]
  }
  set missing {}
  foreach file $files {
    if { ![file readable $file] } {
      lappend missing $file
    }
  }
  return $missing
}

# Read the libraries and both netlists, with the partition as a module
proc load_flat_design { corner } {
  global top_netlist port_netlist top_design port_design port_instances

  # Silence the ASAP7 libraries' timing groups on output pins, one line each
  suppress_msg 1212

  progress "reading the $corner Liberty"
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  if { [get_lib_cells -quiet */$port_design] != "" } {
    error "a Liberty view of $port_design is loaded, so its copies would not be flattened"
  }

  progress "reading $port_netlist and $top_netlist"
  read_verilog $port_netlist
  read_verilog $top_netlist
  link_design $top_design

  foreach name $port_instances {
    set inst [get_cells -quiet $name]
    if { $inst == "" } {
      error "partition instance $name is missing from $top_netlist"
    }
    if { [get_property $inst ref_name] != $port_design || ![get_property $inst is_hierarchical] } {
      error "$name is not linked to the $port_design module of $port_netlist"
    }
  }

  # Count leaf instances left as black boxes
  set unlinked 0
  foreach inst [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
    if { [get_property $inst liberty_cell] in {"" NULL} } {
      incr unlinked
      if { $unlinked <= 10 } {
        puts "flat: unlinked [get_full_name $inst] ([get_property $inst ref_name])"
      }
    }
  }
  return $unlinked
}

# Read the top's SPEF, then the partition's into each copy
proc read_flat_parasitics { annotation_file } {
  global top_spef port_spef port_instances

  progress "reading $top_spef"
  read_spef $top_spef
  foreach name $port_instances {
    progress "reading $port_spef into $name"
    read_spef -path $name $port_spef
  }

  report_parasitic_annotation -report_unannotated > $annotation_file
  set stream [open $annotation_file]
  set text [read $stream]
  close $stream
  if { ![regexp {Found (\d+) unannotated drivers} $text -> listed]
       || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    error "could not read the annotation report $annotation_file"
  }

  # The tree's dummy loads drive nothing and have no net in the SPEF, so
  # drivers without a load are counted apart
  set unannotated 0
  set unloaded 0
  set section ""
  foreach line [split $text \n] {
    if { [string match "Found *" $line] } {
      set section [expr { [regexp {^Found \d+ unannotated drivers} $line] ? "driver" : "" }]
    } elseif { $section == "driver" && [string match " *" $line] } {
      if { [driver_loads [string trim $line]] == 0 } {
        incr unloaded
      } else {
        incr unannotated
      }
    }
  }
  if { $unannotated + $unloaded != $listed } {
    error "read $unannotated + $unloaded of the $listed unannotated drivers in $annotation_file"
  }
  return [list $unannotated $partial $unloaded]
}

# Loads of a driver pin, or -1 for a name that does not resolve
proc driver_loads { name } {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    return -1
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set iterator [$vertex out_edge_iterator]
    while { [$iterator has_next] } {
      if { [[$iterator next] role] == "wire" } {
        incr loads
      }
    }
    $iterator finish
  }
  return $loads
}

# The top SDC times each partition as a Liberty view, which hides the
# partition's rx_clk to core_clk synchronisers. Flattened, those crossings
# need the partition SDC's own bounds again, applied to each copy's rx clock.
proc check_port_crossings {} {
  global port_sdc
  set stream [open $port_sdc]
  set text [read $stream]
  close $stream
  foreach pattern {
    {set_max_delay \S+ -ignore_clock_latency -from \[get_clocks rx_clk\] -to \[get_clocks core_clk\]}
    {set_max_delay \S+ -ignore_clock_latency -from \[get_clocks core_clk\] -to \[get_clocks rx_clk\]}
    {set_false_path -hold -from \[get_clocks rx_clk\] -to \[get_clocks core_clk\]}
    {set_false_path -hold -from \[get_clocks core_clk\] -to \[get_clocks rx_clk\]}
  } {
    if { ![regexp $pattern $text] } {
      error "$port_sdc no longer bounds its clock crossings as this script assumes; revise the crossing exceptions here"
    }
  }
}

proc apply_port_crossings {} {
  set cycle [get_property [get_clocks core_clk] period]
  foreach port {0 1 2 3} {
    set rx [get_clocks rx_clk$port]
    set core [get_clocks core_clk]
    set_max_delay $cycle -ignore_clock_latency -from $rx -to $core
    set_max_delay $cycle -ignore_clock_latency -from $core -to $rx
    set_false_path -hold -from $rx -to $core
    set_false_path -hold -from $core -to $rx
  }
}

# Source the SDC at global level as the flow does, after the tree flag
proc read_mode_constraints { mode } {
  global mode_sdc
  progress "reading [dict get $mode_sdc $mode]"
  set ::clock_tree_built 1
  uplevel #0 [list source [dict get $mode_sdc $mode]]
  if { $mode == "func" } {
    check_port_crossings
    apply_port_crossings
  }
  set_propagated_clock [all_clocks]
}

proc path_groups {} {
  set groups [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach group [sta::path_group_names] {
    if { $group != "unconstrained" && $group ni $groups } {
      lappend groups $group
    }
  }
  return $groups
}

proc worst_slack { ends } {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc format_slack { slack } {
  if { $slack == "" } {
    return none
  }
  return [format %.1f $slack]
}

# One corner and mode, in this session
proc time_session { corner mode } {
  global out_dir use_spef port_instances path_count violation_cap
  global max_unlinked max_unannotated

  set name ${corner}_$mode
  set report $out_dir/$name.rpt
  set failures {}

  set unlinked [load_flat_design $corner]
  if { $unlinked > $max_unlinked } {
    lappend failures "$unlinked unlinked instances (limit $max_unlinked)"
  }

  set unannotated none
  set partial none
  set unloaded none
  if { $use_spef } {
    lassign [read_flat_parasitics $out_dir/${name}_annotation.txt] unannotated partial unloaded
    if { $unannotated + $partial > $max_unannotated } {
      lappend failures "$unannotated unannotated and $partial partially annotated drivers (limit $max_unannotated)"
    }
  } else {
    progress "did NOT read parasitics (--no-spef)"
  }

  read_mode_constraints $mode

  # Worst slack of each group
  progress "timing $corner $mode"
  set stream [open $report w]
  puts $stream "Flat timing of jesi_rxb, $corner corner, $mode mode"
  puts $stream "Parasitics: [expr { $use_spef ? "read" : "NOT read" }], unlinked instances: $unlinked, unannotated drivers: $unannotated, partially annotated: $partial, unannotated without a load: $unloaded\n"
  puts $stream [format "%-16s %12s %10s %12s %10s" group setup_wns failing hold_wns failing]
  set groups [path_groups]
  set setup ""
  set hold ""
  foreach group $groups {
    set row [list $group]
    foreach delay {max min} {
      set worst [worst_slack [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]]
      set failing [llength [find_timing_paths -path_group [list $group] -path_delay $delay \
        -slack_max 0 -group_path_count $violation_cap -endpoint_path_count 1 -unique_paths_to_endpoint]]
      if { $failing >= $violation_cap } {
        set failing ">=$violation_cap"
      }
      lappend row [format_slack $worst] $failing
      if { $worst == "" } {
        continue
      }
      if { $delay == "max" && ($setup == "" || $worst < $setup) } {
        set setup $worst
      }
      if { $delay == "min" && ($hold == "" || $worst < $hold) } {
        set hold $worst
      }
    }
    puts $stream [format "%-16s %12s %10s %12s %10s" {*}$row]
  }

  # Worst paths across a partition boundary
  set boundary [get_pins [lmap inst $port_instances { string cat $inst /* }]]
  set boundary_setup [worst_slack [find_timing_paths -through $boundary -path_delay max -group_path_count 1]]
  set boundary_hold [worst_slack [find_timing_paths -through $boundary -path_delay min -group_path_count 1]]
  puts $stream [format "\n%-16s %12s %10s %12s" "across partitions" [format_slack $boundary_setup] "" [format_slack $boundary_hold]]
  close $stream

  # Worst paths of each group, then across the boundary
  foreach group $groups {
    foreach delay {max min} {
      report_checks -path_group [list $group] -path_delay $delay -group_path_count $path_count \
        -fields {slew cap fanout} -digits 1 >> $report
    }
  }
  foreach delay {max min} {
    report_checks -through $boundary -path_delay $delay -group_path_count $path_count \
      -fields {slew cap fanout} -digits 1 >> $report
  }

  if { $setup == "" || $hold == "" } {
    lappend failures "no setup or no hold path was timed"
  } else {
    if { $setup < 0 } {
      lappend failures "negative setup slack"
    }
    if { $hold < 0 } {
      lappend failures "negative hold slack"
    }
  }
  if { !$use_spef } {
    lappend failures "parasitics not read"
  }

  # Hand the figures to the session that started this one
  set stream [open $out_dir/$name.result w]
  puts $stream [list setup [format_slack $setup] hold [format_slack $hold] \
    boundary_setup [format_slack $boundary_setup] boundary_hold [format_slack $boundary_hold] \
    unlinked $unlinked unannotated $unannotated partial $partial unloaded $unloaded \
    parasitics [expr { $use_spef ? "spef" : "none" }] failures $failures]
  close $stream

  puts "flat: $corner $mode setup=[format_slack $setup] hold=[format_slack $hold]"
  foreach failure $failures {
    puts "flat: $corner $mode FAIL: $failure"
  }
  if { !$use_spef } {
    puts "flat: $corner $mode did NOT read parasitics, so this run is never a pass"
  }
  return [expr { [llength $failures] == 0 }]
}

# Warnings and errors in a session's log
proc log_findings { text log } {
  global max_spef_warnings
  set findings {}
  set spef_warnings [regexp -all -line {^Warning.*\.spef} $text]
  if { $spef_warnings > $max_spef_warnings } {
    lappend findings "$spef_warnings SPEF warnings (limit $max_spef_warnings)"
  }
  set command_warnings [regexp -all -line {^Warning.*\.(sdc|tcl)[ ,]} $text]
  if { $command_warnings } {
    lappend findings "$command_warnings warnings from the constraints or the script"
  }
  set errors [regexp -all -line {^Error} $text]
  if { $errors } {
    lappend findings "$errors errors in $log"
  }
  return $findings
}

# Sessions, several at a time
proc session_output { channel job } {
  global session_logs running finished
  if { [gets $channel line] >= 0 } {
    puts [dict get $session_logs $job] $line
    if { [regexp {^(flat: |Error)} $line] || [regexp {^Warning.*\.(sdc|tcl)[ ,]} $line] } {
      puts "\[$job\] $line"
      flush stdout
    }
    return
  }
  if { ![eof $channel] } {
    return
  }
  fconfigure $channel -blocking 1
  set code 0
  if { [catch { close $channel } message options] } {
    set code 1
    set status [dict get $options -errorcode]
    if { [lindex $status 0] == "CHILDSTATUS" } {
      set code [lindex $status 2]
    }
  }
  close [dict get $session_logs $job]
  dict set finished $job $code
  incr running -1
}

proc start_session { job } {
  global out_dir session_logs running
  lassign [split $job _] corner mode
  dict set session_logs $job [open $out_dir/$job.log w]
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_MODE) $mode
  set channel [open "|sta -no_init -no_splash -exit [info script] 2>@1" r]
  unset ::env(FLAT_CORNER) ::env(FLAT_MODE)
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list session_output $channel $job]
  incr running
}

proc run_sessions {} {
  global corners modes out_dir jobs running finished use_spef

  set missing [missing_inputs $corners $modes]
  if { [llength $missing] } {
    foreach file $missing {
      puts "flat: FAIL: missing $file"
    }
    exit 1
  }

  file mkdir $out_dir
  file delete $out_dir/summary.csv
  set queue {}
  foreach corner $corners {
    foreach mode $modes {
      file delete $out_dir/${corner}_$mode.result
      lappend queue ${corner}_$mode
    }
  }

  set running 0
  set finished [dict create]
  while { [llength $queue] || $running } {
    while { [llength $queue] && $running < $jobs } {
      progress "starting [lindex $queue 0]"
      start_session [lindex $queue 0]
      set queue [lrange $queue 1 end]
    }
    vwait running
  }

  # Collect one row a session
  set columns {setup hold boundary_setup boundary_hold unlinked unannotated partial unloaded parasitics}
  set rows [list "corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures"]
  set lines {}
  set failed 0
  foreach corner $corners {
    foreach mode $modes {
      set job ${corner}_$mode
      set log $out_dir/$job.log
      set stream [open $log]
      set text [read $stream]
      close $stream

      set result [dict create failures {}]
      foreach column $columns {
        dict set result $column ""
      }
      if { [file exists $out_dir/$job.result] } {
        set stream [open $out_dir/$job.result]
        set result [dict merge $result [read $stream]]
        close $stream
      } else {
        dict lappend result failures "no result (exit [dict get $finished $job])"
      }
      set spef_warnings [regexp -all -line {^Warning.*\.spef} $text]
      foreach finding [log_findings $text $log] {
        dict lappend result failures $finding
      }
      if { [dict get $finished $job] != 0 && [llength [dict get $result failures]] == 0 } {
        dict lappend result failures "session exit [dict get $finished $job]"
      }

      set failures [lsort -unique [dict get $result failures]]
      set status [expr { [llength $failures] ? "fail" : "pass" }]
      set row [list $corner $mode]
      foreach column $columns {
        lappend row [dict get $result $column]
      }
      lappend row $spef_warnings $status "\"[join $failures {; }]\""
      lappend rows [join $row ,]
      set line "flat: $corner $mode setup=[dict get $result setup] hold=[dict get $result hold]"
      if { $status != "pass" } {
        append line " FAIL ([join $failures {; }])"
        incr failed
      }
      lappend lines $line
    }
  }

  set stream [open $out_dir/summary.csv w]
  puts $stream [join $rows \n]
  close $stream
  foreach line $lines {
    puts $line
  }
  if { !$use_spef } {
    puts "flat: parasitics were NOT read (--no-spef), so these figures are for development only"
    incr failed
  }
  if { $failed } {
    puts "flat: FAIL, see $out_dir/summary.csv and the session logs"
    exit 1
  }
  puts "flat: pass, $out_dir/summary.csv"
}

# A session of its own for one corner and mode, or all of them
if { ![info exists flat_library] } {
  if { [info exists ::env(FLAT_CORNER)] } {
    if { [catch { time_session $::env(FLAT_CORNER) $::env(FLAT_MODE) } passed] } {
      puts "Error: $passed"
      exit 1
    }
    exit [expr { $passed ? 0 : 1 }]
  }
  run_sessions
  exit 0
}
