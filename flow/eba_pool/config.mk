# eba_pool layout settings for OpenROAD-flow-scripts, by stage.
# Paths count from the repository's root, where the flow runs.

include flow/platform.mk

export DESIGN_NAME     = eba_pool
export DESIGN_NICKNAME = eba_pool
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PLATFORM_COPY)
export ASAP7_USE_VT    = $(FLOW_VT)

# synthesis: the netlist of our own synthesis step
export SYNTH_NETLIST_FILES = build/eba_pool/synth/eba_pool.v
export SDC_FILE            = constraints/eba_pool.sdc

# macros and corners
export ADDITIONAL_LEFS = $(call macro_lefs,$(POOL_MACROS))
export ADDITIONAL_LIBS = $(call macro_libs,$(POOL_MACROS))
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(SLOW_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))
export FAST_LIB_FILES  = $(FAST_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))

# The cells to leave out come on the flow's command line (LAYOUT_DONT_USE in
# the Makefile), since the platform's own list would replace one given here.

# floorplan: the placement of the current RTL holds 5,508 um2 of cells, taps
# and macros, so a core of 102.924 x 102.87 um (1906 sites by 381 rows) is 52%
# full
export DIE_AREA  = 0 0 105.084 105.03
export CORE_AREA = 1.08 1.08 104.004 103.95
export POST_FLOORPLAN_TCL = flow/eba_pool/floorplan.tcl
export IO_CONSTRAINTS     = flow/eba_pool/pins.tcl

# macros, keep-outs, taps and grid
export MACRO_PLACEMENT_TCL = flow/eba_pool/macros.tcl
export MACRO_PLACE_HALO    = 1.5 1.5
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.5
export PDN_TCL             = flow/eba_pool/pdn.tcl

# routing layers: signals on M2 to M5, M1 for cell pins and rails
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# placement
# Cells take 0.45 of the rows' area locally, which spreads them into the lane
# rows between the macro columns. At the platform's 0.60 they bunched in the
# west half and the worst setup slack was 20 ps lower.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/eba_pool/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = flow/eba_pool/global_place.tcl

# clock tree
# The memories stay off core_clk while the tree is built and join the register
# tree after it (cts_pre.tcl, cts_post.tcl). The skew limit goes with the tree
# builder's options (POOL_TREE_SKEW in the Makefile).
export LAYER_PARASITICS_FILE = flow/eba_pool/wire_rc.tcl
export PRE_CTS_TCL           = flow/eba_pool/cts_pre.tcl
export POST_CTS_TCL          = flow/eba_pool/cts_post.tcl
export POOL_MEMORY_CLOCK_CELL  = BUFx12f_ASAP7_75t_R
export POOL_MEMORY_CLOCK_LEVEL = 1

# Port budgets follow the tree, so the repair waits until cts_post.tcl has read
# the constraints again. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POOL_LAYOUT_SDC        = constraints/eba_pool.sdc

# repair after the tree and on the global routes, setup alone, in ps
# Setup repair changes only the cells of paths below the margin. At 10 ps the ECC decode path
# from the raw read register, whose gated branch is clocked about 40 ps after its capture
# register, kept +68 ps at sign-off; the margin holds it at release 1.0's slack.
export SETUP_SLACK_MARGIN = 75
export HOLD_SLACK_MARGIN  = 10

# routing
# The flow's own repair on the global routes is replaced by grt_repair.tcl, which leaves hold to
# the detailed routes (route_repair.tcl). The router's extraction and sign-off's differ by a few
# ps of hold, so that repair aims above sign-off's zero.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = flow/eba_pool/grt_repair.tcl
export POST_DETAIL_ROUTE_TCL   = flow/eba_pool/route_repair.tcl
export POOL_ROUTE_SETUP_MARGIN = 75
export POOL_ROUTE_HOLD_MARGIN  = 12
