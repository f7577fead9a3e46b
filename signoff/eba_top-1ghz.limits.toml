# Zither-EBA top level, 1 GHz speed grade: the specification's limits with the core clock at 1.0 ns
kind = "block"
kit = "asap7"

# twice the planned 15,000 instances of the top's own logic
cells = 30000

# the top's share of the 2.5% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's 6 mW a memory at 900 MHz, scaled to 1 GHz
macro_mw.fakeram7_256x34 = 6.7
macro_mw.fakeregfile_128x64 = 6.7

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets by interface, in ns as at 900 MHz
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "ntf_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: one message in and one out every two cycles
[[goal]]
figure = "bench_ingress_cycles_per_message"
max = 2.02

[[goal]]
figure = "bench_egress_cycles_per_message"
max = 2.02

# latency in core_clk cycles
[[goal]]
figure = "bench_release_to_egress_cycles"
max = 7

[[goal]]
figure = "bench_release_to_credit_cycles"
max = 6

# outline at RTL freeze: four pools in a row with the west end and both bands (502.524 x 145.260 um die)
[[goal]]
figure = "die_area_um2"
max = 73000
