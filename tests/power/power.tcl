# Power of a level from a placed or routed database

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# Use the extracted parasitics and the built tree when there is a SPEF,
# else the placement estimate with ideal clocks
if { $::env(POWER_SPEF) != "" } {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
  report_parasitic_annotation
} else {
  source $::env(POWER_PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 4

# Sum the instances by unit and by kind
if {[llength [info commands sta::cmd_scene]]} {
  set scene [sta::cmd_scene]
} else {
  set scene [sta::cmd_corner]
}
array set unit_power {}
array set kind_power {}
array set free_power {}

# Follow a clock net back through the tree's buffers and say whether a clock gate drives it
array set gated_net {}
proc gated_clock { net } {
  global gated_net
  set key [get_full_name $net]
  if { [info exists gated_net($key)] } {
    return $gated_net($key)
  }
  set gated 0
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] == 1 } {
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if { [string match ICG* $ref] } {
      set gated 1
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $ref] } {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      if { [llength $input] == 1 } {
        set gated [gated_clock [get_nets -of_objects $input]]
      }
    }
  }
  set gated_net($key) $gated
  return $gated
}

foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage total

  set slash [string last "/" $name]
  set unit [expr {$slash < 0 ? $::env(POWER_LEVEL) : [string range $name 0 [expr {$slash - 1}]]}]

  if {[string match fakeram* $cell]} {
    set kind "memories"
  } elseif {$cell eq "rxb_port"} {
    set kind "partitions"
  } elseif {[string match ICG* $cell]} {
    set kind "clock gates"
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
    set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
    if {[gated_clock [get_nets -of_objects $clock_pin]]} {
      set kind "registers, gated clock"
    } else {
      set kind "registers, free clock"
    }
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    set kind "physical"
  } else {
    set kind "logic"
  }

  set groups [list unit_power $unit kind_power $kind]
  if {$kind eq "registers, free clock"} {
    lappend groups free_power $unit
  }
  foreach {table key} $groups {
    upvar 0 $table sums
    if {![info exists sums($key)]} {
      set sums($key) {0 0 0 0 0}
    }
    lassign $sums($key) count sum_internal sum_switching sum_leakage sum_total
    set sums($key) [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                      [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
  }
}

# Print one line a group, in microwatts
foreach {label table} {UNIT unit_power KIND kind_power FREE free_power} {
  upvar 0 $table sums
  foreach key [lsort [array names sums]] {
    lassign $sums($key) count sum_internal sum_switching sum_leakage sum_total
    puts [format "%s|%s|%d|%.2f|%.2f|%.2f|%.2f" $label $key $count [expr {$sum_internal * 1e6}] \
            [expr {$sum_switching * 1e6}] [expr {$sum_leakage * 1e6}] [expr {$sum_total * 1e6}]]
  }
}
