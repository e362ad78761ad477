# Placement-estimated parasitics of a database, written to a SPEF, for
# analysis before routing (tree trials, the trunk report after global route)
if { ![info exists ::env(EST_LIBS)] } { set ::env(EST_LIBS) $::env(LIB_FILES) }
foreach lib $::env(EST_LIBS) { read_liberty $lib }
read_db $::env(EST_ODB)
read_sdc $::env(EST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/layer_rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(EST_OUT).spef
if { [info exists ::env(EST_NETLIST)] } {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(EST_OUT).v
}
