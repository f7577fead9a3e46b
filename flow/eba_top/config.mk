# eba_top layout settings, by stage of the flow

TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

include $(PROJECT_DIR)/flow/platform.mk

# design and platform
export DESIGN_NAME     = eba_top
export DESIGN_NICKNAME = eba_top
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_DIR)/$(PLATFORM_COPY)
export ASAP7_USE_VT    = $(FLOW_VT)

# views of the pool, as top.mk names them
TOP_POOL_VIEWS ?= $(PROJECT_DIR)/build/eba_top/pool_abstract
POOL_LEF       := $(TOP_POOL_VIEWS)/eba_pool.lef
POOL_SLOW_LIB  := $(TOP_POOL_VIEWS)/eba_pool_slow.lib
POOL_FAST_LIB  := $(TOP_POOL_VIEWS)/eba_pool_fast.lib

# synthesis is done ahead of the flow
TOP_NETLIST ?= $(PROJECT_DIR)/build/eba_top/synth/eba_top.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/eba_top.sdc

# The constraints leave scan_en free in the flow, so that hold repair sees the shift paths too.
export TOP_SCAN_EN_FREE = 1

# corners: slow for setup, fast for hold, each with the macros' views
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(abspath $(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS))) $(POOL_SLOW_LIB)
export FAST_LIB_FILES  = $(abspath $(FAST_CELL_LIBS) $(call macro_libs,$(TOP_MACROS))) $(POOL_FAST_LIB)
export ADDITIONAL_LEFS = $(abspath $(call macro_lefs,$(TOP_MACROS))) $(POOL_LEF)

# floorplan
# The core holds the west end (memory column and control units), the four pools with channels
# of 10 um between them, and the ingress and egress bands north and south of the pools. Their
# sizes come from the first synthesis, as the plan's floorplan section derives them; the core
# is rounded up to the site grid (0.054 by 0.27 um) and stands 1.08 um inside the die.
export TOP_WEST_END   = 50
export TOP_CHANNEL    = 10
export TOP_BAND_NORTH = 16
export TOP_BAND_SOUTH = 22
POOL_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(POOL_LEF))
CORE_SIZE := $(shell awk -v w=$(word 1,$(POOL_SIZE)) -v h=$(word 2,$(POOL_SIZE)) 'BEGIN { \
  width = $(TOP_WEST_END) + 4 * w + 3 * $(TOP_CHANNEL); height = $(TOP_BAND_NORTH) + $(TOP_BAND_SOUTH) + h; \
  printf "%.3f %.3f", int(width / 0.054 + 0.999) * 0.054, int(height / 0.27 + 0.999) * 0.27 }')
CORE_TOP_RIGHT := $(shell awk 'BEGIN { printf "%.3f %.3f", 1.08 + $(word 1,$(CORE_SIZE)), 1.08 + $(word 2,$(CORE_SIZE)) }')
DIE_TOP_RIGHT  := $(shell awk 'BEGIN { printf "%.3f %.3f", 2.16 + $(word 1,$(CORE_SIZE)), 2.16 + $(word 2,$(CORE_SIZE)) }')
export CORE_AREA = 1.08 1.08 $(CORE_TOP_RIGHT)
export DIE_AREA  = 0 0 $(DIE_TOP_RIGHT)

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/dont_use.tcl

# Ingress and egress pins lie within this many um of the middle of the north and south edges.
export TOP_BEAT_PIN_SPAN = 96

export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2

# Rows stop 5 um short of a macro's side, so no rows are left in the channels between pools,
# and 2 um short of its top and bottom.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2

# grid and routing layers: signals on M2 to M7, M8 and M9 for power
export PDN_TCL           = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement, and the timing repair after it (stage 3_6)
export PLACE_DENSITY                    = 0.60
export POST_GLOBAL_PLACE_TCL            = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/dont_use.tcl

# clock tree and repair
# The memories' clock pins join the register tree after the tree is built (cts.tcl), and timing
# repair waits until the constraints are read again against the built tree (cts_repair.tcl),
# which the flow's own repair in this stage would not do.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(SDC_FILE)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets

# Hold margin of the flow's own repair steps. The top's hold is repaired once, on the extracted
# routes, to TOP_ROUTE_HOLD_MARGIN (route_repair.tcl). Each port input is timed from the mean
# clock arrival, and the ingress registers' gated branches arrive 35 to 55 ps after it at the
# fast corner, so every ingress bit misses hold by about that much before repair.
export HOLD_SLACK_MARGIN      = 5

# Clock cells placed by hand: each memory's own leaf buffer, and the chain in front of each
# pool's clock pin (cts_repair.tcl). The pools of release 1.1 end their trees earlier than their
# views' latest register, so two BUFx4 stages put their registers last across the hierarchy
# (T-14: skew 82.7 ps at SS, and the mean arrival late enough to cost flat setup); one stage put
# them first, and hold on the pools' outputs would not close. Two BUFx6f stages sit between.
export TOP_MEMORY_CLOCK_CELL        = BUFx12f_ASAP7_75t_R
export TOP_POOL_CLOCK_DELAY_CELL    = BUFx6f_ASAP7_75t_R
export TOP_POOL_CLOCK_DELAY_STAGES  = 2

# The top's share of the 100 ps of core-clock skew across the hierarchy; the rest is the pool's
# own skew and the error of its latency in the timing views.
export TOP_CLOCK_MAX_SKEW = 40

# Repair's buffering of nets against crosstalk: 1 on, 0 off. No limit asks for it, and on
# global routes it put 15,303 buffers on 13,401 nets into or over the pools, which overflowed.
export TOP_NOISE_CURES ?= 0

# routing
export FASTROUTE_TCL           = $(TOP_FLOW_DIR)/fastroute.tcl
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 100 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/grt_repair.tcl
export POST_DETAIL_ROUTE_TCL   = $(TOP_FLOW_DIR)/route_repair.tcl
# The router's extraction reads slack better than the sign-off's: by up to 42 ps of setup on the
# ingress enable net into the entries' clock gates, and by 6 ps of hold between registers and
# 14 ps from the ingress inputs, whose budget counts from the mean clock arrival that each
# extraction finds for itself (trials on T-9's netlist and T-10). The repair on the detailed
# routes aims past that. In T-13 a pool's output into the ingress kept 12 ps there and 5.3 ps at
# sign-off. Flat timing counts the port budgets from the mean arrival over the pools' registers
# too, which arrive later, and in T-14 the egress ready input into its output gate kept 42 ps
# flat with a 45 ps setup margin here.
export TOP_ROUTE_HOLD_MARGIN   = 16
export TOP_ROUTE_SETUP_MARGIN  = 55

# final report
# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/upper_layers.tcl

# GDS
# The memories' views have no layout, and the pool's hand-off GDS joins the top's once its flow
# has written it.
POOL_GDS := $(wildcard $(PROJECT_DIR)/build/eba_pool/orfs/results/asap7/eba_pool/base/6_final.gds)
export ADDITIONAL_GDS  = $(POOL_GDS)
export GDS_ALLOW_EMPTY = fake.*$(if $(POOL_GDS),,|eba_pool)
