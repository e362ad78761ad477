# Top level jesi_rxb: the specification's limits at this level
kind = "block"
kit = "asap7"
cells = 38000          # twice the planned 19,000, as a ceiling on synthesis

[limits]
ir_drop_pct = 2.0      # 2% of the 3% per rail; each partition takes the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeram7_256x32 = 2.0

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
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 1.28       # 781.25 MHz
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0        # 250 MHz
uncertainty_ns = [0.008, 0.120]

# PCS inputs, south edge
[[timing.port]]
name = ["pcs*"]
modes = ["func"]
input_ns = [0.0, 0.510]

# Retry and pause outputs, south edge
[[timing.port]]
name = ["tx*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Fabric read ports, north edge
[[timing.port]]
name = ["fab*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Configuration ring, west and east edges
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan ports are not functional in func mode
[[timing.port]]
name = ["scan*"]
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Clock ports
[[timing.port]]
name = ["core_clk", "rx_clk*", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

# Every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_line_rate_pct"   # FIGURE line_rate_pct from the workload run
min = 99.5
