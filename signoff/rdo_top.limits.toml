# Jackstay-RDO top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 12,000 cells of its own; ceiling at twice that
cells = 24000

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "aclk"]]

[limits]
# 3% on VDD and VSS, shared as 1% lane and 2% top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.5 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# residuals from the prediction engine
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# levels and decision to the entropy coder
[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# rate tables from the entropy coder
[[timing.port]]
name = "rt_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# AXI4-Lite slave
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one 8x8 candidate a lane every 96 cycles, at MULTIPLIERS = 4
[[goal]]
figure = "bench_cycles_per_8x8"
max = 96
