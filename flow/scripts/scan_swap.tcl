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

# The gates that synthesis inferred take scan_en on SE, so that shift opens
# them. Each stands for a register's own enable, so opening them in test
# mode outside shift would change what the registers load: with SE on
# test_mode, the routed partition failed the bench's test-mode hold-off
# rounds (S18, gate-level run 'resync'), and passed them with SE on scan_en.
# The clock gate wrapper of the RTL keeps test_mode, which opens it in
# every test cycle as the RTL says.
set tied_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se_net [[$inst findITerm SE] getNet]
  set driver [expr { $se_net == "NULL" ? "NULL" : [$se_net getFirstOutput] }]
  if { $se_net == "NULL" || ($driver != "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]) } {
    lappend tied_gates $inst
  }
}
set scan_en_term [$block findBTerm scan_en]
if { $scan_en_term == "NULL" || [$scan_en_term getNet] == "NULL" } {
  utl::error FLW 904 "The block has no scan_en port with a net for the inferred clock gates."
}
set scan_en_net [$scan_en_term getNet]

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
  $iterm connect $scan_en_net
}
utl::info FLW 903 "Tied SE of [llength $tied_gates] inferred clock gates to [$scan_en_net getName]."
