# ECO bookkeeping

# Record every instance's master and place, and every net's pins
proc eco_snapshot { block } {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Instances that are new, resized or moved since the snapshot
proc eco_changed_insts { block snapshot } {
  set insts [lindex $snapshot 0]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { ![dict exists $insts $name] || [dict get $insts $name] != $now } {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalise the changed cells alone, then strip the wires of every net whose
# pins changed or moved, so that the router takes those nets and keeps the
# rest. Nets are compared pin by pin, because a removed or bypassed buffer
# changes a net without touching any cell on it.
proc eco_legalise_and_strip { block snapshot } {
  set locked {}
  set changed [eco_changed_insts $block $snapshot]
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the nets to route again
  set changed [eco_changed_insts $block $snapshot]
  set moved [dict create]
  foreach inst $changed {
    dict set moved [$inst getName] 1
  }
  set old_nets [lindex $snapshot 1]
  set stripped 0
  set new_nets 0
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins $inst_name/[[$iterm getMTerm] getName]
      if { [dict exists $moved $inst_name] } {
        set touched 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set name [$net getName]
    if { ![dict exists $old_nets $name] } {
      incr new_nets
      set touched 1
    } elseif { [dict get $old_nets $name] != [lsort $pins] } {
      set touched 1
    }
    if { $touched && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
    if { [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
  utl::info FLW 981 "ECO changed, added or moved [llength $changed] cells and made $new_nets nets; $unrouted nets are left to route, $stripped of them stripped here (the resizer strips the nets that it reconnects)."
  return [llength $changed]
}
