# eba_pool layout settings of the 1 GHz speed grade. The grade reuses the frozen settings and hook
# scripts of release 1.1 (flow/eba_pool) and changes only what is named below.
# Paths count from the repository's root, where the flow runs.

include flow/eba_pool/config.mk

# the grade's synthesis and constraints, in the level's folder that the grade's make names
POOL_DIR ?= build/eba_pool-1ghz
export SYNTH_NETLIST_FILES = $(POOL_DIR)/synth/eba_pool.v
export SDC_FILE            = constraints/eba_pool-1ghz.sdc
export POOL_LAYOUT_SDC     = constraints/eba_pool-1ghz.sdc

# pins where release 1.1 has them
export IO_CONSTRAINTS = flow/eba_pool-1ghz/pins.tcl

# Hold repair on the detailed routes aims 8 ps above zero, where 1.1 aims 12. Most of the pool's hold
# buffers pad the write data into the memories, whose views ask 50 ps of hold, and the grade's
# memories are clocked a median 12 ps after the registers that write them (run C-1). At 12 ps of
# margin the grade's pool needed 1,008 buffers, 3.1% of its cell area, at 8 ps 935 (2.9%). Sign-off
# reads the pool's hold a few ps better than the router's extraction, and flat timing reads hold
# inside the pool up to 6 ps worse than the pool alone, so 8 ps still covers both.
export POOL_ROUTE_HOLD_MARGIN = 8
