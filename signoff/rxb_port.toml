include = "signoff/rxb_port.limits.toml"
design = "designs/rxb_port.json"
patience = 2

[files]
synth = "build/rxb_port/results/asap7/rxb_port/base/1_2_yosys.v"
odb = "build/rxb_port/results/asap7/rxb_port/eco/6_final.odb"
gds = "build/rxb_port/results/asap7/rxb_port/eco/6_final.gds"

# Pin budgets of the partition, from the top's
[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["cell_slot", "adm_answer", "adm_grant", "llr_ack_*", "xoff_state*", "cfg_*", "cnt_req", "cnt_sel*", "ctl_stop"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["cell_*", "adm_*", "llr_end_*", "cnt_valid", "cnt_data*", "ctl_stopped"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan*"]
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["core_clk", "rx_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The bench runs the partition inside the top, whose memories need these
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Crossings between rx_clk and core_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.u_cdc_fifo.flush_ack", "u_rx_path.u_cdc_fifo.flush_need", "u_rx_path.u_cdc_fifo.flush_req", "u_rx_path.u_cdc_fifo.read_gray", "u_rx_path.u_cdc_fifo.write_gray"]
reason = "the FIFO's Gray pointers and its flush levels (flush_req, flush_ack, and flush_need, which an rx reset raises) pass two-flop synchronisers (rxb_sync) and are used synchronously; the write pointer moves by one Gray step at a time, or to zero only while the rx side sees flush_req, when the core side reads nothing, so flush_need and write_gray may resolve a cycle apart"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_path.u_rx_reset_sync.stage1", "u_rx_path.u_rx_reset_sync.stage2"]
reason = "rx_rst_n is asserted asynchronously and released through rxb_reset_sync in rx_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core_rst_n is asserted asynchronously and released through rxb_reset_sync in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_rx_path.u_cdc_fifo.entries"]
reason = "a FIFO word is read only once the synchronised write pointer shows it written since the last flush, and stays unchanged until the read pointer passes it; an rx reset holds the write pointer, so no unwritten word is shown"

# Scan ports stand in the RTL with outputs tied low, and the chains are
# stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement and re-ordered by clock leaf after the tree"

# Synthesis (Yosys opt_mem_widen) packs the pause timers' eight 16-bit
# words into two 64-bit rows, so their registers carry the row's names and
# not the RTL's; the comparison of these rests on the random runs
[[retimed]]
registers = ["u_pause_timers.timer*", "tx_pause*"]
reason = "synthesis packs the pause timer array's eight 16-bit words into two 64-bit rows, which renames its registers by row"

[[mode]]
name = "func"
sdc = ["flow/constraints/rxb_port.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rxb_port_shift.sdc"]
