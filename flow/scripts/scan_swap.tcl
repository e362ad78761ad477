# Scan flop swap

source flow/scripts/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the registers that have a scan twin
set registers {}
set domains [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^DFF[HL]QNx[1-3]_ASAP7_75t_} [[$inst getMaster] getName]] } {
    lappend registers $inst
    dict set domains [$inst getName] [scan_clock_domain $inst]
  }
}

# Leave out a first stage that has no single second stage, because the
# chain would have to carry its output to another register
set stages [scan_synchroniser_stages $registers $domains]
set skipped [dict create]
dict for {first second} $stages {
  if { $second == "NULL" } {
    dict set skipped [$first getName] 1
    utl::warn FLW 900 "[$first getName] is a synchroniser first stage without a single second stage and stays out of scan"
  }
}
utl::info FLW 901 "Found [dict size $stages] synchroniser first stages."

# Replace each register by its scan twin under the same name. ODB cannot
# swap masters with different pin counts, so the cell is rebuilt.
set swapped 0
foreach inst $registers {
  set name [$inst getName]
  if { [dict exists $skipped $name] } {
    continue
  }
  regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
utl::info FLW 902 "Swapped $swapped registers for scan registers."

# Find the test enable of the clock gate wrapper, or else test_mode
set test_net NULL
set tied_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se_net [[$inst findITerm SE] getNet]
  set driver [expr { $se_net == "NULL" ? "NULL" : [$se_net getFirstOutput] }]
  if { $driver != "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    lappend tied_gates $inst
  } elseif { $se_net == "NULL" } {
    lappend tied_gates $inst
  } elseif { $test_net == "NULL" } {
    set test_net $se_net
  }
}
if { $test_net == "NULL" } {
  set test_net [[$block findBTerm test_mode] getNet]
}

# Tie the inferred gates' SE to it, so that test_mode opens them
foreach inst $tied_gates {
  set iterm [$inst findITerm SE]
  set old_net [$iterm getNet]
  if { $old_net != "NULL" } {
    $iterm disconnect
    if { [$old_net getITermCount] == 1 } {
      set tie [[$old_net getFirstOutput] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  $iterm connect $test_net
}
utl::info FLW 903 "Tied SE of [llength $tied_gates] clock gates to [$test_net getName]."
