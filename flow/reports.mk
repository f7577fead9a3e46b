# Reports for the notes, from the routed layouts

.PHONY: read-path-pool read-path-top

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
