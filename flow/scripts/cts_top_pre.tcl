# Core clock trunk and regional trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# Estimate clock wires on M5, where the regional trees run. The platform's
# default of 51 ohm/um is the M1 to M3 figure.
set_wire_rc -clock -layer M5

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer { name master x y input output } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc inst_centre_x { inst } {
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Find the partitions and their columns, west to east
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rxb_port" } {
    lappend partitions [list [inst_centre_x $inst] $inst]
  }
}
set partitions [lsort -real -index 0 $partitions]
if { [llength $partitions] != 4 } {
  utl::error FLW 940 "Expected 4 partitions, found [llength $partitions]."
}
set tap_x [lmap entry $partitions { lindex $entry 0 }]
set strip_y [expr { [[[lindex $partitions 0 1] getBBox] yMax] / double($dbu) + 1.08 }]

# Place the trunk: the root under the core_clk pin, one level-1 buffer
# between each pair of columns, and a tap above each column
set core_clk [$block findNet core_clk]
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr { [$pin_box xMin] / double($dbu) }]
set root_y [expr { [$pin_box yMin] / double($dbu) - 3.0 }]

set trunk_net [clock_net core_clk_trunk]
set sinks [$core_clk getITerms]
set root [trunk_buffer ctrunk_root $trunk_master $root_x $root_y $core_clk $trunk_net]

set tap_nets {}
for { set half 0 } { $half < 2 } { incr half } {
  set west [lindex $tap_x [expr { 2 * $half }]]
  set east [lindex $tap_x [expr { 2 * $half + 1 }]]
  set level_net [clock_net core_clk_l1_$half]
  trunk_buffer ctrunk_l1_$half $trunk_master [expr { ($west + $east) / 2.0 }] $strip_y $trunk_net $level_net
  foreach column [list [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
    set tap_net [clock_net core_clk_tap$column]
    trunk_buffer ctrunk_tap$column $trunk_master [lindex $tap_x $column] $strip_y $level_net $tap_net
    lappend tap_nets $tap_net
  }
}

# Move every sink of core_clk to the tap of its column
proc nearest_column { x columns } {
  set best 0
  for { set column 1 } { $column < [llength $columns] } { incr column } {
    if { abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $best]) } {
      set best $column
    }
  }
  return $best
}

set moved 0
foreach iterm $sinks {
  set column [nearest_column [inst_centre_x [$iterm getInst]] $tap_x]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $column]
  incr moved
}
utl::info FLW 941 "Moved $moved core_clk sinks to the four taps."

# Stand each regional gate at its tap, with its enable register beside it.
# The enable launches at full insertion delay, so only a short wire is left
# between register and gate.
proc enable_register { gate } {
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  if { [string match "SDF*" [[$inst getMaster] getName]] } {
    return $inst
  }
  return ""
}

set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^g_(port|pair)\\?\[(\d+)\\?\]\.u_gate/} [$inst getName] -> kind index] } {
    lappend gates [list $kind $index $inst]
  }
}
if { [llength $gates] != 12 } {
  utl::error FLW 942 "Expected 12 regional gates, found [llength $gates]."
}
foreach entry $gates {
  lassign $entry kind index gate
  set column [nearest_column [inst_centre_x $gate] $tap_x]
  if { $kind == "port" } {
    set column $index
  }
  set offset [expr { $kind == "port" ? 3.0 : ($index % 2 ? 9.0 : -9.0) }]
  set x [expr { [lindex $tap_x $column] + $offset }]
  $gate setLocation [um $x] [um $strip_y]
  set register [enable_register $gate]
  if { $register != "" } {
    $register setLocation [um [expr { $x + 1.5 }]] [um $strip_y]
  } else {
    utl::warn FLW 943 "[$gate getName] has no enable register on its ENA pin."
  }
}

# Hang each column's top sinks behind a short delay line, and leave the
# partition gate alone on the tap. A partition's own tree takes about 215 ps
# after its pin, so the top's sinks are held back to arrive with the
# partition's registers, inside the domain's skew limit.
set delay_stages [expr { [info exists ::env(TRUNK_COLUMN_DELAY_STAGES)] ? $::env(TRUNK_COLUMN_DELAY_STAGES) : 0 }]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set column_nets {}
for { set column 0 } { $column < 4 } { incr column } {
  set tap_net [lindex $tap_nets $column]
  if { $delay_stages == 0 } {
    lappend column_nets $tap_net
    continue
  }
  set loads {}
  foreach iterm [$tap_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] == "INPUT" && ![regexp {^g_port\\?\[\d+\\?\]\.u_gate/} [$inst getName]] } {
      lappend loads $iterm
    }
  }
  set input $tap_net
  for { set stage 0 } { $stage < $delay_stages } { incr stage } {
    set output [clock_net core_clk_col${column}_delay$stage]
    if { $stage == $delay_stages - 1 } {
      set output [clock_net core_clk_col$column]
    }
    trunk_buffer ctrunk_delay${column}_$stage $delay_master \
      [expr { [lindex $tap_x $column] - 3.0 - $stage }] $strip_y $input $output
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  lappend column_nets $input
}

# Legalise the trunk, the gates and their registers
global_connect
detailed_placement

# Build a tree below each tap and each gate, and for the ring clock. Every
# net below a gate must be named, or it is left without a tree.
proc gated_nets { roots } {
  set found {}
  set pending $roots
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match "ICG*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set roots [lsort -unique [concat $tap_nets $column_nets [list [$block findNet ring_clk]]]]
set clock_nets [gated_nets $roots]
utl::info FLW 944 "Clock trees below [llength $clock_nets] nets."
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets [join [lmap net $clock_nets { $net getName }] " "]]
