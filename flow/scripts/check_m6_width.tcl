# M6.W.3 over the whole die of a routed database (m6_width.tcl).
# M6_ODB names the database and M6_REPORT the report.
source [file join [file dirname [info script]] m6_width.tcl]
foreach name {M6_ODB M6_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 978 "$name is not set."
  }
}
if { ![file exists $::env(M6_ODB)] } {
  utl::error FLW 979 "$::env(M6_ODB) does not exist."
}
read_db $::env(M6_ODB)
file mkdir [file dirname $::env(M6_REPORT)]
m6_width_check [ord::get_db_block] $::env(M6_REPORT)
