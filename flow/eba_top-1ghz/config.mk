# eba_top layout settings of the 1 GHz speed grade. The grade reuses the frozen settings and hook
# scripts of release 1.1 (flow/eba_top) and changes only what is named below.

include $(dir $(DESIGN_CONFIG))../eba_top/config.mk

# The frozen settings name their hook scripts from the folder of the design settings: the
# grade's hooks are the frozen ones unless named again below.
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/eba_top
GRADE_FLOW_DIR := $(PROJECT_DIR)/flow/eba_top-1ghz

# the grade's constraints; the netlist and the pool's views come from the grade's make
export SDC_FILE = $(PROJECT_DIR)/constraints/eba_top-1ghz.sdc

# The grade's pool GDS joins the top's once the grade's pool flow has written it.
POOL_DIR ?= build/eba_pool-1ghz
POOL_GDS := $(wildcard $(PROJECT_DIR)/$(POOL_DIR)/orfs/results/asap7/eba_pool/base/6_final.gds)


# Hold repair on the detailed routes aims 26 ps above zero, where 1.1 aims 16. At 1.0 ns sign-off
# read the top's hold 11 to 15 ps below the router's extraction on registers at the end of long,
# weak clock branches, and missed by 0.016 ps on a pool output into the ingress (run C-2).
export TOP_ROUTE_HOLD_MARGIN = 26

# after the clock tree: the frozen steps, then a delay cell on each top register that a pool output
# drives directly (run C-4)
export POST_CTS_TCL = $(GRADE_FLOW_DIR)/cts_repair.tcl
