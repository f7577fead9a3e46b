# Sign-off of the top level
include = "signoff/eba_top.limits.toml"
design = "designs/eba_top.json"

# The pool's views (our own abstract of its placement until its flow writes hand-off views),
# and the layout, whose DEF and GDS the files below name; -D layout=... judges an earlier stage.
[vars]
pool_views = "build/eba_top/pool_abstract"
layout = "build/eba_top/orfs/results/asap7/eba_top/base/6_final"

[files]
synth = "build/eba_top/synth/eba_top.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/eba_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eba_top_shift.sdc"]

# memories of the top
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the hardened pool, placed four times, and its memories
[[macro]]
name = "eba_pool"
lef = "$pool_views/eba_pool.lef"
gds = "build/eba_pool/orfs/results/asap7/eba_pool/base/6_final.gds"
lib = { slow = "$pool_views/eba_pool_slow.lib", typical = "$pool_views/eba_pool_typical.lib", fast = "$pool_views/eba_pool_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.request"]
reason = "register access request, a level on fabric_clk held until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.request_address", "u_regs.u_ahb.request_write", "u_regs.u_ahb.request_data"]
reason = "access address and data, held on fabric_clk while the request is high; the core takes them after the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.alive"]
reason = "acknowledge and core-ready levels back to fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response"]
reason = "read data, held on core_clk while the acknowledge is high; the slave takes it after the synchronized acknowledge rises"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"
