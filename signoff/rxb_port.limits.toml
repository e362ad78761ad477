# Port partition rxb_port: the specification's limits at this level
kind = "block"
kit = "asap7"
cells = 48000          # twice the planned 24,000, as a ceiling on synthesis

[limits]
ir_drop_pct = 1.0      # 1% of the 3% per rail; the top takes the other 2%

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.888889   # no crossing or asynchronous input bounded looser than one core_clk period

# Scan shift: every clock port carries the 100 MHz test clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889   # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 1.28       # 781.25 MHz
uncertainty_ns = [0.008, 0.038]
