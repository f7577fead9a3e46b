# Sign-off of the pool partition, 1 GHz speed grade (release 1.3)
include = "signoff/eba_pool-1ghz.limits.toml"
design = "designs/eba_pool-1ghz.json"

# the layout, whose DEF and GDS the files below name; -D layout=... judges an earlier stage
[vars]
layout = "build/eba_pool-1ghz/orfs/results/asap7/eba_pool/base/6_final"

[files]
synth = "build/eba_pool-1ghz/synth/eba_pool.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/eba_pool-1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eba_pool-1ghz_shift.sdc"]

# the pool's memories
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# The pool is tested where it stands, in the top's bench, which needs the
# top's memories too.
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after the first placement"

# port budgets: the top owns 700 ps of every path through a pool port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Targets of the grade. Cell area: at most 10% above release 1.2's pool (2,298.4 um2). Standard-cell
# power on the workload, the memories' aside: the block's target of 32.6 mW (release 1.2's 26.67 mW
# scaled to 1 GHz, plus 10% for the faster cells) shared as 1.2's figures share it, so each level
# takes its own 1.2 figure times 1.111 times 1.1: the pool 3.38 mW to 4.13, the top 13.15 to 16.07
# (4 x 4.13 + 16.07 = 32.6).
[[goal]]
figure = "cell_area_um2"
max = 2528

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 4.13
