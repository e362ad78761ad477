# Scan chain order by clock leaf

# Placement ordered each chain by location, so neighbours in a chain often
# hang on different leaves of the tree, and nearly every shift path then
# needs hold buffers (P3 ran out at 6,354). Each chain keeps its registers,
# its ends' ports and its synchroniser pairs, and is ordered again so that
# registers on one leaf follow each other.
source flow/scripts/scan_util.tcl

set block [ord::get_db_block]
# The placement's order, which this stage does not overwrite, so that it
# can run again from the placed database
source $::env(RESULTS_DIR)/scan_chains_place.tcl
if { [array size scan_chain] == 0 } {
  utl::error FLW 954 "No scan chain is listed in $::env(RESULTS_DIR)/scan_chains_place.tcl."
}

# Find the synchroniser pairs that must stay together
set registers {}
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend registers $inst
    dict set domains [$inst getName] [scan_clock_domain $inst]
  }
}
set stages [scan_synchroniser_stages $registers $domains]
set first_stage [dict create]
dict for {first second} $stages {
  dict set first_stage [$first getName] $second
}

# True when net reaches bterm through buffers and inverters alone, whatever
# else they drive
proc scan_buffers_reach { net bterm } {
  set seen [dict create]
  set todo [list $net]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [$bterm getNet] == $net } {
      return 1
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]] } {
        set output [scan_data_output_any [$iterm getInst]]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return 0
}

# Group each chain's units by the net on their clock pin
set leaf_count 0
set port_buffers 0
if { [info exists ::env(RXB_SCAN_PORT_BUFFERS)] } {
  set port_buffer $::env(RXB_SCAN_PORT_BUFFER)
}
# Write the new list beside the old one, and replace it only at the end, so
# that a run that stops halfway leaves the old list (an empty list after a
# failed run left the top's chains unordered in T7c)
set chain_list [open $::env(RESULTS_DIR)/scan_chains.tcl.new w]
foreach index [lsort -integer [array names scan_chain]] {
  set names $scan_chain($index)
  set units {}
  for { set position 0 } { $position < [llength $names] } { incr position } {
    set name [lindex $names $position]
    set unit [list $name]
    set next [lindex $names [expr { $position + 1 }]]
    if { [dict exists $first_stage $name] && [dict get $first_stage $name] != "NULL" \
      && [[dict get $first_stage $name] getName] == $next } {
      lappend unit $next
      incr position
    }
    lappend units $unit
  }

  set groups [dict create]
  foreach unit $units {
    set leaf [[[[$block findInst [lindex $unit 0]] findITerm CLK] getNet] getName]
    dict lappend groups $leaf $unit
  }
  incr leaf_count [dict size $groups]
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
  }

  # Never end on a lone synchroniser first stage
  set last [lindex $order end 0]
  if { [llength [lindex $order end]] == 1 && [dict exists $first_stage $last] } {
    for { set swap [expr { [llength $order] - 2 }] } { $swap >= 0 } { incr swap -1 } {
      set unit [lindex $order $swap]
      if { [llength $unit] == 2 || ![dict exists $first_stage [lindex $unit 0]] } {
        set order [concat [lreplace $order $swap $swap] [list $unit]]
        break
      }
    }
  }
  set members [concat {*}$order]

  # Find the chain's present ends from its wiring, not from the list, which
  # an earlier run of this script may have written. Placement repair puts
  # buffers into shift paths, so each SI net is traced back through them:
  # the entry is the one SI net that no member drives, and the last register
  # is the one member that drives no SI.
  set member_set [dict create]
  foreach name $names {
    dict set member_set $name 1
  }
  set entries {}
  set drivers [dict create]
  foreach name $names {
    set si_net [[[$block findInst $name] findITerm SI] getNet]
    set source [scan_driving_register $si_net]
    if { $source == "NULL" || ![dict exists $member_set [$source getName]] } {
      lappend entries $si_net
    } else {
      dict set drivers [$source getName] 1
    }
  }
  set ends {}
  foreach name $names {
    if { ![dict exists $drivers $name] } {
      lappend ends $name
    }
  }
  if { [llength $entries] != 1 || [llength $ends] != 1 } {
    utl::error FLW 953 "Chain $index has [llength $entries] entries and [llength $ends] ends."
  }
  set entry_net [lindex $entries 0]
  set old_last [lindex $ends 0]

  # Check that the entry comes from the chain's own scan_in port
  set net $entry_net
  while { [$net getBTermCount] == 0 && [$net getFirstOutput] != "NULL" \
    && [scan_is_buffer [[$net getFirstOutput] getInst]] } {
    set net [[scan_first_input [[$net getFirstOutput] getInst]] getNet]
  }
  if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$index\]"] < 0 } {
    utl::error FLW 955 "Chain $index does not start at scan_in\[$index\]."
  }

  # Find the pin that carries the old last register toward scan_out, through
  # the port's buffers
  set old_net [[[$block findInst $old_last] findITerm QN] getNet]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_sink NULL
  if { [$out_bterm getNet] != $old_net } {
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]] } {
        set net [[scan_data_output_any [$iterm getInst]] getNet]
        while { [$net getBTermCount] == 0 && [$net getITermCount] == 2 } {
          set load [lindex [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]] 0]
          if { ![scan_is_buffer [$load getInst]] } {
            break
          }
          set net [[scan_data_output_any [$load getInst]] getNet]
        }
        # The way is the port's alone only if the port's own net has no
        # load but the port: the buffer that drives it may also drive
        # functional logic.
        if { [$out_bterm getNet] == $net && [$net getITermCount] == 1 } {
          set out_sink $iterm
        }
      }
    }
    # Placement repair can buffer the old end's output together with
    # functional loads, so that the way to the port is shared, on the way
    # (T19's chain 15) or at the port's own net (E30's chain 7). The port
    # then moves to the new last register, and the shared buffers keep only
    # their functional loads.
    if { $out_sink == "NULL" } {
      if { ![scan_buffers_reach $old_net $out_bterm] } {
        utl::error FLW 950 "No path from $old_last to scan_out\[$index\]."
      }
      utl::info FLW 956 "Chain $index reaches scan_out\[$index\] through shared buffers; the port moves to the new last register."
    }
  }

  # Connect SI along the new order and hand scan_out to the new last register
  set previous $entry_net
  foreach name $members {
    set si [[$block findInst $name] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[$block findInst $name] findITerm QN] getNet]
  }
  if { $out_sink != "NULL" } {
    $out_sink disconnect
    $out_sink connect $previous
  } else {
    # The shared net keeps its functional loads under a name of its own, so
    # that no net but the port's bears the port's name
    set shared_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if { [$shared_net getName] == [$out_bterm getName] } {
      $shared_net rename "scan_out_${index}_shared"
    }
  }

  # Buffer an end that now meets its port directly. The rewiring above
  # leaves the parasitics stale, and insert_buffer stops on that (EST-0104),
  # so they are estimated again first.
  if { [env_var_equals RXB_SCAN_PORT_BUFFERS 1] } {
    if { [$entry_net getBTermCount] > 0 || $out_sink == "NULL" } {
      estimate_parasitics -placement
    }
    if { [$entry_net getBTermCount] > 0 } {
      insert_buffer -buffer_cell $port_buffer -net [get_nets [$entry_net getName]] \
        -location [scan_port_location [lindex [$entry_net getBTerms] 0]] \
        -buffer_name scan_in_${index}_buffer -net_name scan_in_${index}_buffered
      incr port_buffers
    }
    if { $out_sink == "NULL" } {
      insert_buffer -buffer_cell $port_buffer -load_pins [sta::get_port_pin [get_ports "scan_out\[$index\]"]] \
        -location [scan_port_location $out_bterm] \
        -buffer_name scan_out_${index}_buffer -net_name scan_out_${index}_unbuffered
      incr port_buffers
    }
  }

  puts $chain_list "set scan_chain($index) {$members}"
}
close $chain_list
file rename -force $::env(RESULTS_DIR)/scan_chains.tcl.new $::env(RESULTS_DIR)/scan_chains.tcl
utl::info FLW 951 "Ordered [array size scan_chain] chains by clock leaf, $leaf_count leaf groups in all, $port_buffers new port buffers."

# Remove the buffers that only carried the old shift paths
set removed 1
set removed_total 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![scan_is_buffer $inst] || [string match "clk*" [$inst getName]] } {
      continue
    }
    set output [scan_data_output_any $inst]
    if { $output == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $net == "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0) } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  incr removed_total $removed
}
utl::info FLW 952 "Removed $removed_total buffers left without loads."
