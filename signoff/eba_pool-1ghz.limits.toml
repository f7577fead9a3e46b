# Zither-EBA pool partition, 1 GHz speed grade: the specification's limits with the core clock at 1.0 ns
kind = "block"
kit = "asap7"

# twice the planned 22,000 instances
cells = 44000

# the pool's share of the 2.5% static drop
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# the specification's 5 mW a memory at 900 MHz, scaled to 1 GHz
macro_mw.fakeram7_128x64 = 5.6
macro_mw.fakeram7_256x32 = 5.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 52% utilization of the placed pool (105.084 x 105.030 um die)
[[goal]]
figure = "die_area_um2"
max = 11040
