# Reports for the notes, from the routed layouts

.PHONY: read-path-pool read-path-top exception-endpoints-top exception-endpoints-top-refuses

REPORTS_DIR := build/reports

# Slot read path at the slow and the fast corner, each in a session of its own, with the final
# database, its extracted parasitics and the functional constraints
READ_LIBS_pool_slow = $(POOL_CORNER_LIBS_slow)
READ_LIBS_pool_fast = $(POOL_CORNER_LIBS_fast)
READ_LIBS_top_slow  = $(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool_slow.lib
READ_LIBS_top_fast  = $(FAST_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool_fast.lib

READ_LAYOUT_pool = $(POOL_RESULTS)/6_final
READ_LAYOUT_top  = $(TOP_RESULTS)/6_final
READ_SDC_pool    = $(POOL_SDC)
READ_SDC_top     = $(TOP_SDC)

# The targets name no layout file as a prerequisite, because the top's database would then
# start its whole flow again. They report the layouts as they stand, and the script fails on
# a missing file.
# $(1) level (pool or top), $(2) corner
define read_path
	mkdir -p $(REPORTS_DIR)
	READ_LEVEL=$(1) READ_CORNER=$(2) READ_LIBS='$(READ_LIBS_$(1)_$(2))' READ_SDC=$(READ_SDC_$(1)) \
	  READ_DB=$(READ_LAYOUT_$(1)).odb READ_SPEF=$(READ_LAYOUT_$(1)).spef \
	  $(call run_pnr_script,flow/scripts/report_read_path.tcl,$(REPORTS_DIR)/eba_$(1)_read_path_$(2).log)
	grep -v "^read \|^\[\|generated-by" $(REPORTS_DIR)/eba_$(1)_read_path_$(2).log > $(REPORTS_DIR)/eba_$(1)_read_path_$(2).txt
	grep -H -m2 "slack (" $(REPORTS_DIR)/eba_$(1)_read_path_$(2).txt
endef

read-path-pool:
	$(call read_path,pool,slow)
	$(call read_path,pool,fast)

read-path-top:
	$(call read_path,top,slow)
	$(call read_path,top,fast)

# Endpoints that each exception and case analysis of the top's constraints covers on the routed
# netlist, one timing session a mode, with the pool's slow timing view; the endpoints of each
# row are listed in $(REPORTS_DIR)/exceptions/. Like the read path, it reads the layout as it
# stands.
EXCEPTION_LIBS := $(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool_slow.lib

# $(1) mode, $(2) constraints, $(3) output name
define exception_endpoints
	mkdir -p $(REPORTS_DIR)/exceptions
	EXC_MODE=$(1) EXC_SDC=$(2) EXC_LIBS='$(EXCEPTION_LIBS)' EXC_NETLIST=$(TOP_RESULTS)/6_final.v EXC_TOP=eba_top \
	  EXC_LIST_DIR=$(REPORTS_DIR)/exceptions sta -no_init -exit scripts/exception_endpoints.tcl \
	  > $(REPORTS_DIR)/$(3).log 2>&1 || { grep -v "^Warning" $(REPORTS_DIR)/$(3).log | tail -5; exit 1; }
	grep -P "^(row|skip|done)\t" $(REPORTS_DIR)/$(3).log > $(REPORTS_DIR)/$(3).tsv
	cut -f2-6 $(REPORTS_DIR)/$(3).tsv
endef

exception-endpoints-top:
	$(call exception_endpoints,func,$(TOP_SDC),eba_top_exceptions_func)
	$(call exception_endpoints,shift,$(TOP_SHIFT_SDC),eba_top_exceptions_shift)

# The broken input: the shift constraints with one more exception, between two ports that no path
# joins, which the script must refuse.
exception-endpoints-top-refuses:
	mkdir -p $(REPORTS_DIR)/refused
	cat $(TOP_SHIFT_SDC) > $(REPORTS_DIR)/refused/eba_top_shift_dead.sdc
	echo 'set_false_path -hold -from [get_ports ahb_hsel] -to [get_ports egr_valid] ;# a path that does not exist' \
	  >> $(REPORTS_DIR)/refused/eba_top_shift_dead.sdc
	if $(MAKE) --no-print-directory exception-endpoints-top-one EXC_ONE_SDC=$(REPORTS_DIR)/refused/eba_top_shift_dead.sdc \
	  > $(REPORTS_DIR)/refused/exceptions.log 2>&1; then \
	  echo "FAIL  the exception script passed constraints with a dead exception"; exit 1; \
	else grep "FAIL" $(REPORTS_DIR)/refused/exceptions.log; echo "ok    refused, as it should"; fi

.PHONY: exception-endpoints-top-one
exception-endpoints-top-one:
	$(call exception_endpoints,shift,$(EXC_ONE_SDC),refused/eba_top_exceptions_dead)

# Power of each level on the workload, by kind of cell and by unit, from the per-instance table
# of the last sign-off run (its power check), with the memories' assumed power from the limits
.PHONY: power-breakdown
POWER_RUNS ?= build/signoff

power-breakdown:
	mkdir -p $(REPORTS_DIR)
	for level in eba_pool eba_top; do \
	  $(PYTHON) scripts/power_breakdown.py $$level $(POWER_RUNS)/$$level/power/instances.tsv \
	    --limits signoff/$$level.limits.toml || exit 1; \
	done | tee $(REPORTS_DIR)/power_breakdown.txt

# The pool's hold buffers grouped by the path that each serves, with the worst hold path through
# each at the fast corner on the final layout's extraction (run P-6)
.PHONY: hold-buffer-groups-pool
hold-buffer-groups-pool:
	mkdir -p $(REPORTS_DIR)
	GROUPS_LEFS='$(POOL_CHECK_LEFS)' GROUPS_DEF=$(POOL_RESULTS)/6_final.def GROUPS_LIBS='$(POOL_CORNER_LIBS_fast)' \
	  GROUPS_SDC=$(POOL_SDC) GROUPS_SPEF=$(POOL_RESULTS)/6_final.spef GROUPS_HOLD_PATTERN='$(OWN_HOLD_NAME_PATTERN)' \
	  GROUPS_OUT=$(REPORTS_DIR)/eba_pool_hold_buffers.tsv \
	  openroad -no_init -no_splash -exit scripts/hold_buffer_groups.tcl > $(REPORTS_DIR)/eba_pool_hold_buffers.log 2>&1 \
	  || { tail -5 $(REPORTS_DIR)/eba_pool_hold_buffers.log; exit 1; }
	grep "buffers .* um2" $(REPORTS_DIR)/eba_pool_hold_buffers.log

# Worst setup path of each class of the top's known long paths at the slow corner, on the routed
# top as it stands (run records of the 1 GHz grade)
.PHONY: path-classes-top
path-classes-top:
	mkdir -p $(REPORTS_DIR)
	READ_CORNER=slow READ_LIBS='$(READ_LIBS_top_slow)' READ_SDC=$(READ_SDC_top) \
	  READ_DB=$(READ_LAYOUT_top).odb READ_SPEF=$(READ_LAYOUT_top).spef \
	  $(call run_pnr_script,flow/scripts/report_path_classes.tcl,$(REPORTS_DIR)/eba_top_path_classes.log)
	grep -v "^read \|^\[\|generated-by" $(REPORTS_DIR)/eba_top_path_classes.log > $(REPORTS_DIR)/eba_top_path_classes.txt
