# Partition power from placement

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# Clocks stay ideal, because the database has no clock tree yet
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
set gated_clock_nets {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  lappend gated_clock_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
set gated_clock_nets [lsort -unique $gated_clock_nets]

foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage total

  set slash [string last "/" $name]
  set unit [expr {$slash < 0 ? "rxb_port" : [string range $name 0 [expr {$slash - 1}]]}]

  if {[string match ICG* $cell]} {
    set kind "clock gates"
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
    set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
    set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
    if {[lsearch -sorted -exact $gated_clock_nets $clock_net] >= 0} {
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
