# Scan helpers

proc scan_is_buffer { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_is_register { inst } {
  return [regexp {^(DFFH|DFFL|SDFH|SDFL)} [[$inst getMaster] getName]]
}

proc scan_data_output { inst } {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc scan_first_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Walk back from a clock pin through buffers, inverters and clock gates to
# the port or cell that drives it. The falling edge gets its own domain.
proc scan_clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inverted [string match {*SDFL*} [[$inst getMaster] getName]]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [expr { $inverted ? "[$bterm getName]_fall" : [$bterm getName] }]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return undriven
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [scan_is_buffer $source] } {
      if { [string match *INV* $master] } {
        set inverted [expr { !$inverted }]
      }
      set net [[scan_first_input $source] getNet]
    } else {
      return [$source getName]
    }
  }
  return undriven
}

# Find the register that drives a net through buffers and inverters
proc scan_driving_register { net } {
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set source [$driver getInst]
    if { [scan_is_register $source] } {
      return $source
    }
    if { ![scan_is_buffer $source] } {
      return NULL
    }
    set net [[scan_first_input $source] getNet]
  }
  return NULL
}

# Find the single register that a net feeds on D, through buffers and at
# most one gate (a synchronous reset), or NULL when it feeds more or none
proc scan_only_load_register { net } {
  set found NULL
  set pending [list $net 0]
  while { [llength $pending] > 0 } {
    lassign $pending net gates
    set pending [lrange $pending 2 end]
    if { [$net getBTermCount] > 0 } {
      return NULL
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [scan_is_register $load] } {
        if { $pin == "SI" } {
          continue
        }
        if { $pin != "D" || ($found != "NULL" && $found != $load) } {
          return NULL
        }
        set found $load
      } elseif { [scan_is_buffer $load] } {
        lappend pending [[scan_data_output_any $load] getNet] $gates
      } elseif { $gates == 0 && [scan_data_output_any $load] != "NULL" } {
        lappend pending [[scan_data_output_any $load] getNet] 1
      } else {
        return NULL
      }
    }
  }
  return $found
}

proc scan_data_output_any { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Find synchroniser first stages: registers named like the wrapper's first
# stage (SCAN_SYNC_FIRST_STAGE), or taking D straight from a register of
# another domain. Returns a dict from each first stage to its second stage,
# or to NULL where no single second stage exists.
proc scan_synchroniser_stages { registers domains } {
  set pattern {*_sync[./]stage1*}
  if { [info exists ::env(SCAN_SYNC_FIRST_STAGE)] } {
    set pattern $::env(SCAN_SYNC_FIRST_STAGE)
  }
  set stages [dict create]
  foreach inst $registers {
    set name [$inst getName]
    set domain [dict get $domains $name]
    set next NULL
    if { ![string match $pattern $name] } {
      set source [scan_driving_register [[$inst findITerm D] getNet]]
      if { $source == "NULL" || [scan_clock_domain $source] == $domain } {
        continue
      }
    }
    set output [scan_data_output $inst]
    if { [$output getNet] != "NULL" } {
      set next [scan_only_load_register [$output getNet]]
    }
    if { $next != "NULL" && (![dict exists $domains [$next getName]] \
      || [dict get $domains [$next getName]] != $domain) } {
      set next NULL
    }
    dict set stages $inst $next
  }
  return $stages
}

# A place just inside the core, next to a port
proc scan_port_location { bterm } {
  set block [$bterm getBlock]
  set core [$block getCoreArea]
  set microns [$block getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $microns), [$core xMax] - $microns) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $microns), [$core yMax] - $microns) }]
  return [list [expr { $x / double($microns) }] [expr { $y / double($microns) }]]
}
