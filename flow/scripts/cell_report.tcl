# Cell count after synthesis

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set cells 0
set area 0.0
set registers 0
set gates 0
set macros 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
    incr registers
  }
  if { [string match ICG* $name] } {
    incr gates
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    incr vt_count($vt)
  }
}

# Write the summary
set lines {}
lappend lines [format "%-22s %s" design $::env(DESIGN_NAME)]
lappend lines [format "%-22s %d" cells $cells]
lappend lines [format "%-22s %.1f" cell_area_um2 $area]
lappend lines [format "%-22s %d" registers $registers]
lappend lines [format "%-22s %d" clock_gates $gates]
lappend lines [format "%-22s %d" macros $macros]
foreach vt {L R SL} {
  lappend lines [format "%-22s %.1f" ${vt}VT_pct [expr { 100.0 * $vt_count($vt) / max($cells, 1) }]]
}
lappend lines [format "%-22s %.1f" core_area_at_56pct_um2 [expr { $area * 1.15 / 0.56 }]]
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
