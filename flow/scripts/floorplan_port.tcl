# Partition floorplan

# Check the outline against the synthesized area. Scan adds about 0.073 um2
# a register and repair and the tree about 15%, on a 56% target.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [string match DFFHQN* [$master getName]] } {
    incr registers
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
set expected [expr { ($cell_area + 0.073 * $registers) * 1.15 / $core_area }]
utl::info FLW 920 [format "Cell area %.0f um2, %d registers, core %.0f um2: %.1f%% expected after repair." \
  $cell_area $registers $core_area [expr { 100 * $expected }]]
if { $expected > 0.60 } {
  utl::warn FLW 921 "The outline is too small for 56% utilisation. Derive it again (doc/flow.rst)."
}

# Place pins
source flow/scripts/pins_port.tcl
