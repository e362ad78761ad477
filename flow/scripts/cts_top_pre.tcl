# Core clock trunk and regional trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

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

# Place the trunk: the root under the core_clk pin, a drop to the boundary
# strip, one level-1 buffer between each pair of columns and a tap above
# each column. ASAP7's wires are slow enough that a 140 um span cost 100 ps
# in a trial (T6), so the spans from the drop to level 1 are cut in half by
# a repeater, and no span is longer than about 70 um.
set core_clk [$block findNet core_clk]
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr { [$pin_box xMin] / double($dbu) }]
set root_y [expr { [$pin_box yMin] / double($dbu) - 3.0 }]

set sinks [$core_clk getITerms]
set root_net [clock_net core_clk_trunk]
trunk_buffer ctrunk_root $trunk_master $root_x $root_y $core_clk $root_net
set drop_net [clock_net core_clk_drop]
trunk_buffer ctrunk_drop $trunk_master $root_x $strip_y $root_net $drop_net
set trunk_nets [list $root_net $drop_net]

set tap_nets {}
for { set half 0 } { $half < 2 } { incr half } {
  set west [lindex $tap_x [expr { 2 * $half }]]
  set east [lindex $tap_x [expr { 2 * $half + 1 }]]
  set level_x [expr { ($west + $east) / 2.0 }]
  set span_net [clock_net core_clk_span_$half]
  trunk_buffer ctrunk_span_$half $trunk_master [expr { ($root_x + $level_x) / 2.0 }] $strip_y $drop_net $span_net
  set level_net [clock_net core_clk_l1_$half]
  trunk_buffer ctrunk_l1_$half $trunk_master $level_x $strip_y $span_net $level_net
  lappend trunk_nets $span_net $level_net
  foreach column [list [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
    set tap_net [clock_net core_clk_tap$column]
    trunk_buffer ctrunk_tap$column $trunk_master [lindex $tap_x $column] $strip_y $level_net $tap_net
    lappend tap_nets $tap_net
  }
}

# Route the trunk at twice the width and spacing
create_ndr -name trunk_ndr -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [concat $trunk_nets $tap_nets] {
  assign_ndr -ndr trunk_ndr -net [$net getName]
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

# Stand each regional gate at its tap, with its enable register (and the
# inverter after its QN) beside it. A partition's gate hangs on its own
# partition's tap, whichever tap was nearest to where placement left it (the
# trunk report of T7c found gates 0 and 3 on taps 1 and 2).
# The enable launches at full insertion delay, so only a short wire is left
# between register and gate.
proc enable_cells { gate } {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if { [string match "SDF*" $master] } {
      return $cells
    }
    if { ![regexp {^(INV|BUF)} $master] } {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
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
  # Every regional gate hangs on its column's tap, one stage after it. A
  # bank pair's gate on the column net was one of the column tree's leaves
  # (about 390 ps at SS on T20's first tree stage), and its memories then
  # came 440 to 480 ps after the clock pin, behind the gate and the pair's
  # own tree. On the tap, the pair is early, and the balance delays it.
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect [lindex $tap_nets $column]
  set cells [enable_cells $gate]
  if { ![llength $cells] } {
    utl::warn FLW 943 "[$gate getName] has no enable register on its ENA pin."
  }
  set cell_x $x
  foreach cell $cells {
    set cell_x [expr { $cell_x + 1.5 }]
    $cell setLocation [um $cell_x] [um $strip_y]
  }
}

# Leave each tap with its regional gates and a column buffer: the
# partition's gate, strengthened to drive the partition's clock pin
# directly, the gates of the bank pairs of the column, and the column buffer
# for every other sink of the column. The gates then sit one stage after the
# tap, and the column's tree is built below its own buffer.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set column_nets {}
for { set column 0 } { $column < 4 } { incr column } {
  set tap_net [lindex $tap_nets $column]
  set column_net [clock_net core_clk_col$column]
  set loads {}
  foreach iterm [$tap_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    if { [regexp {^g_port\\?\[\d+\\?\]\.u_gate/} [$inst getName]] } {
      $inst swapMaster $gate_master
    } elseif { [regexp {^g_pair\\?\[\d+\\?\]\.u_gate/} [$inst getName]] && [[$iterm getMTerm] getName] == "CLK" } {
      continue
    } else {
      lappend loads $iterm
    }
  }
  trunk_buffer ctrunk_col$column $trunk_master [expr { [lindex $tap_x $column] - 3.0 }] $strip_y $tap_net $column_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $column_net
  }
  lappend column_nets $column_net
}

# Clone the synthesis clock gates, one clone for each group of at most 24
# nearby registers, and let each clone (an ICGx4) drive its group with no
# tree of its own. Behind one gate and its own four-level tree, a reader's
# FIFO arrived 300 ps after the column's ungated registers (T6), since the
# tree builder does not balance a gated net against its parent.
# A group is also split while its registers spread over more than
# RXB_CTS_CLONE_SPREAD_UM (width plus height of their box), when the
# level's config sets it: by count alone, T13's clones whose registers
# spread over about 55 um gave 200 to 230 ps of clock slew at TT against
# 60 ps, while those within 50 um stayed under 51 ps (S13).
set clone_limit 24
set clone_spread 0
if { [info exists ::env(RXB_CTS_CLONE_SPREAD_UM)] && $::env(RXB_CTS_CLONE_SPREAD_UM) != "" } {
  set clone_spread [um $::env(RXB_CTS_CLONE_SPREAD_UM)]
}
set clone_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
proc split_sinks { sinks limit spread } {
  if { [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set xs [lmap entry $sinks { lindex $entry 1 }]
  set ys [lmap entry $sinks { lindex $entry 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $limit && ($spread == 0 || $dx + $dy <= $spread) } {
    return [list $sinks]
  }
  set index [expr { $dx >= $dy ? 1 : 2 }]
  set sorted [lsort -real -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit $spread] \
    [split_sinks [lrange $sorted $half end] $limit $spread]]
}

set clones 0
foreach gate [$block getInsts] {
  if { ![string match "ICG*" [[$gate getMaster] getName]] || [regexp {^g_(port|pair)\\?\[\d+\\?\]\.u_gate/} [$gate getName]] } {
    continue
  }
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
  set groups [split_sinks $sinks $clone_limit $clone_spread]
  $gate swapMaster $clone_master
  for { set group 1 } { $group < [llength $groups] } { incr group } {
    set members [lindex $groups $group]
    set clone [odb::dbInst_create $block $clone_master "[$gate getName]_clone$group"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [clock_net "[$output getName]_clone$group"]
    [$clone findITerm GCLK] connect $clone_net
    set x_sum 0
    set y_sum 0
    foreach entry $members {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $clone_net
      incr x_sum [lindex $entry 1]
      incr y_sum [lindex $entry 2]
    }
    $clone setLocation [expr { $x_sum / [llength $members] }] [expr { $y_sum / [llength $members] }]
    $clone setPlacementStatus PLACED
    incr clones
  }

  # Move the original gate to the middle of the registers it keeps
  set x_sum 0
  set y_sum 0
  foreach entry [lindex $groups 0] {
    incr x_sum [lindex $entry 1]
    incr y_sum [lindex $entry 2]
  }
  $gate setLocation [expr { $x_sum / [llength [lindex $groups 0]] }] [expr { $y_sum / [llength [lindex $groups 0]] }]
}
utl::info FLW 945 "Added $clones clones of synthesis clock gates."

# Hang every column sink on the column where it now stands. The sinks took
# their taps where placement had left them, before the gates and clones moved
# to their registers: on T22, 13 gates of g_group[0] went to column 1 and then
# stood over column 0, up to 155 um from tap 1. Column 1's tree gave them a
# leaf net 204 um across, and its 36 registers came 40 ps after the rest (K22).
set rehung 0
foreach net $column_nets {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set column_net [lindex $column_nets [nearest_column [inst_centre_x [$iterm getInst]] $tap_x]]
    if { [$column_net getName] != [$net getName] } {
      $iterm disconnect
      $iterm connect $column_net
      incr rehung
    }
  }
}
utl::info FLW 947 "Moved $rehung column sinks to the column where they stand."

# Legalise the trunk, the gates and their registers
global_connect
detailed_placement

# Build a tree below each column buffer and each bank-pair gate, and for the
# ring clock. A net behind a gate gets a tree only if it is named, so the
# synthesis gates' clones keep their direct wiring, and the taps and the
# partition gates' outputs are wired by hand.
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
      if { [regexp {^g_(port|pair)\\?\[\d+\\?\]\.u_gate/} [$inst getName]] && [[$iterm getMTerm] getName] == "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set roots [concat $column_nets [list [$block findNet ring_clk]]]
# The bank pairs' gates hang on the taps, so their outputs are roots too
foreach entry $gates {
  lassign $entry kind index gate
  if { $kind == "pair" } {
    set output [[$gate findITerm GCLK] getNet]
    if { $output == "NULL" } {
      utl::error FLW 946 "[$gate getName] drives no clock net."
    }
    lappend roots $output
  }
}
set clock_nets [gated_nets $roots]
utl::info FLW 944 "Clock trees below [llength $clock_nets] nets."
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [lmap net $clock_nets { $net getName }] " "]]
