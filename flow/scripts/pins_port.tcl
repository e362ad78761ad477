# Partition pins

source flow/scripts/pin_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]
set margin 2.0

# South: PCS data with rx_clk in its middle, then the retry and pause outputs
set pcs [insert_middle [ports_matching {pcs_* rx_rst_n}] rx_clk]
set tx [ports_matching {tx_*}]
spread_groups [list $pcs $tx] south $margin [expr { $width - $margin }]

# North: register ring and control to the west, cell handover around
# core_clk in the middle, admission, retry and XOFF to the east
set control [ports_matching {cnt_* cfg_* ctl_* core_rst_n}]
set cells [insert_middle [ports_matching {cell_*}] core_clk]
set engine [ports_matching {adm_* llr_* xoff_*}]
spread_groups [list $control $cells $engine] north $margin [expr { $width - $margin }]

# West and east: scan chains enter west and leave east
spread_pins [ports_matching {scan_in* scan_en test_mode}] west $margin [expr { $height - $margin }]
spread_pins [ports_matching {scan_out*}] east $margin [expr { $height - $margin }]
