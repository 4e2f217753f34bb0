# Jackstay-RDO lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling at twice that
cells = 52000

[limits]
# 3% on VDD and VSS, shared as 1% lane and 2% top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_64x28 = 0.8, fakeram_256x64 = 3.5 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# drivers and loads of every port; budgets follow the floorplan
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one 8x8 candidate a lane every 96 cycles, at MULTIPLIERS = 4
[[goal]]
figure = "bench_cycles_per_8x8"
max = 96
