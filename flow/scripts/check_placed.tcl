# Placement checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/scan_util.tcl

# Load the placed database with the project's SDC alone, not the flow's copy
set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place_gp" }]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the SDC and catch every object that it names but cannot find
puts "Checking constraints"
with_output_to_variable sdc_output {
  read_sdc $::env(SDC_FILE)
}
foreach line [split $sdc_output \n] {
  if { [regexp {not found|no valid objects} $line] } {
    fail "SDC names nothing: $line"
  }
}

# Every endpoint must be constrained and every register clocked. A scan
# input whose enable the mode holds at 0 is idle and is timed in shift mode.
# An endpoint that only a set_max_delay reaches (a reset) is constrained.
proc idle_endpoint { name } {
  set escaped [string map {[ \\[ ] \\]} $name]
  if { [regexp {^(.*)/SI$} $escaped -> inst] } {
    set enable [get_pins -quiet "$inst/SE"]
    if { $enable != "" && [sta::pin_sim_logic_value $enable] == "0" } {
      return 1
    }
  }
  set pin [get_pins -quiet $escaped]
  if { $pin == "" } {
    set pin [get_ports -quiet $escaped]
  }
  return [expr { $pin != "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0 }]
}
foreach {kind flags} {
  unclocked {0 0 0 1 0 0 0}
  unconstrained {0 0 0 0 1 0 0}
  loop {0 0 0 0 0 1 0}
  generated_clock {0 0 0 0 0 0 1}
} {
  set findings 0
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach label [lrange $finding 1 end] {
      if { $kind == "unconstrained" && [idle_endpoint $label] } {
        continue
      }
      incr findings
      if { $findings <= 10 } {
        puts "  $kind: $label"
      }
    }
  }
  if { $findings > 0 } {
    fail "check_setup finds $findings $kind items"
  }
}

# Read the shift-mode SDC too, for names only
set shift_sdc "[file rootname $::env(SDC_FILE)]_shift.sdc"
if { [file exists $shift_sdc] } {
  with_output_to_variable sdc_output {
    read_sdc $shift_sdc
  }
  foreach line [split $sdc_output \n] {
    if { [regexp {not found|no valid objects} $line] } {
      fail "shift SDC names nothing: $line"
    }
  }
}

# Macros: placed, fixed, on the grid, inside the core, apart, upright
puts "Checking macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [lsearch {R0 MY} [$inst getOrient]] < 0 } {
    fail "macro $name is not upright ([$inst getOrient])"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Fences: every member of a region's group lies inside it
foreach region [$block getRegions] {
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set inside 0
      foreach fence [$region getBoundaries] {
        if { [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
          && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax] } {
          set inside 1
        }
      }
      if { !$inside } {
        incr outside
      }
    }
  }
  if { $outside > 0 } {
    fail "$outside cells lie outside their region [$region getName]"
  }
}

# Supplies: every cell's supply pins on VDD and VSS, and both nets pinned
puts "Checking supplies"
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" || [$net getName] != $expected } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if { $open_supplies > 0 } {
  fail "$open_supplies supply pins are not connected"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getBTermCount] == 0 } {
    fail "supply $name has no block pin"
  }
}

# Utilisation of the standard-cell area
puts "Checking utilisation"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
set utilisation [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
puts [format "  cells %.0f um2 in %.0f um2 free core: %.1f%%" $cell_area [expr { $core_area - $macro_area }] $utilisation]
set max_utilisation [expr { [info exists ::env(CHECK_MAX_UTILISATION)] ? $::env(CHECK_MAX_UTILISATION) : 60 }]
if { $utilisation > $max_utilisation } {
  fail [format "utilisation %.1f%% is over %s%%" $utilisation $max_utilisation]
}

# Pin sides and layers
puts "Checking pins"
if { $::env(DESIGN_NAME) == "rxb_port" } {
  set sides {
    south {pcs_* rx_clk rx_rst_n tx_*}
    north {cell_* adm_* llr_* xoff_* cfg_* cnt_* ctl_* core_clk core_rst_n}
    west {scan_in* scan_en test_mode}
    east {scan_out*}
  }
} else {
  set sides {
    south {pcs* tx* rx_clk* rx_rst_n*}
    north {fab* core_clk core_rst_n}
    west {ring_in_* ring_clk ring_rst_n scan_in* scan_en test_mode}
    east {ring_out_* scan_out*}
  }
}
set die [$block getDieArea]
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set box [$bterm getBBox]
  if { [$box yMin] == [$die yMin] } {
    set side south
  } elseif { [$box yMax] == [$die yMax] } {
    set side north
  } elseif { [$box xMin] == [$die xMin] } {
    set side west
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
  } else {
    fail "pin $name is not on the die edge"
    continue
  }
  set expected ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $edge
      }
    }
  }

  # Partition chains enter west of their partition and leave east of it
  if { $::env(DESIGN_NAME) != "rxb_port" && [regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index] \
    && $index >= 16 } {
    set partition [expr { ($index - 16) / 8 }]
    if { $direction == "in" } {
      set expected [expr { $partition == 0 ? "west" : "south" }]
    } else {
      set expected [expr { $partition == 3 ? "east" : "south" }]
    }
  }
  if { $expected != "" && $expected != $side } {
    fail "pin $name is on the $side edge, planned $expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
        fail "pin $name is above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}

# Scan chains: length, one domain each, no chain ending on a first stage.
# Repair may have put buffers into the chain, so the walk passes them.
proc next_scan_register { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        return [list [$iterm getInst] $net]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]] } {
        set output [scan_data_output_any [$iterm getInst]]
        if { [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        return [list NULL $net]
      }
    }
  }
  return [list NULL $net]
}

puts "Checking scan chains"
set registers {}
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend registers $inst
    dict set domains [$inst getName] [scan_clock_domain $inst]
  }
}
set first_stages [scan_synchroniser_stages $registers $domains]
set chained 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set chain_domains {}
  set last NULL
  while { $net != "NULL" } {
    lassign [next_scan_register $net] next net_end
    if { $next == "NULL" } {
      set net $net_end
      break
    }
    incr length
    set last $next
    if { [lsearch -exact $chain_domains [dict get $domains [$next getName]]] < 0 } {
      lappend chain_domains [dict get $domains [$next getName]]
    }
    set net [[$next findITerm QN] getNet]
  }
  if { $length == 0 } {
    continue
  }
  incr chained $length
  set out_bterms [lmap out [$net getBTerms] { $out getName }]
  if { [lsearch -exact $out_bterms "scan_out\[$index\]"] < 0 } {
    fail "chain $index does not end on scan_out\[$index\]"
  }
  if { $length > 1200 } {
    fail "chain $index has $length registers"
  }
  if { [llength $chain_domains] > 1 } {
    fail "chain $index mixes clock domains $chain_domains"
  }
  if { [dict exists $first_stages $last] } {
    fail "chain $index ends on the synchroniser first stage [$last getName]"
  }
  puts [format "  chain %2d: %4d registers on %s" $index $length $chain_domains]
}
if { $chained > 0 && $chained != [llength $registers] } {
  fail "[expr { [llength $registers] - $chained }] scan registers are on no chain"
}

# Routing layer limits
if { $::env(DESIGN_NAME) == "rxb_port" && $::env(MAX_ROUTING_LAYER) != "M5" } {
  fail "the partition must route on M5 at most"
}
if { $::env(DESIGN_NAME) == "jesi_rxb" && $::env(MAX_ROUTING_LAYER) != "M7" } {
  fail "the top must route on M7 at most"
}

if { [llength $failures] > 0 } {
  puts "CHECK FAILED: [llength $failures] problems in $stage"
  exit 1
}
puts "CHECK PASSED: $stage"
