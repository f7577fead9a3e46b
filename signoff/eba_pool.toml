# Sign-off of the pool partition
include = "signoff/eba_pool.limits.toml"
design = "designs/eba_pool.json"

# the layout, whose DEF and GDS the files below name; -D layout=... judges an earlier stage
[vars]
layout = "build/eba_pool/orfs/results/asap7/eba_pool/base/6_final"

[files]
synth = "build/eba_pool/synth/eba_pool.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/eba_pool.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eba_pool_shift.sdc"]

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

# Release 1.1 holds what release 1.0.1 reached (run S-5) and the recovery that it was for.
[[goal]]
figure = "setup_slack_ns"
min = 0.0803

[[goal]]
figure = "hold_slack_ns"
min = 0.0101

[[goal]]
figure = "cell_area_um2"
max = 2346.7

# standard-cell power on the workload, the memories' aside: 10% under release 1.0.1's 4.40 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 3.96
