# The hold stage of a routed top (release 1.4): tools/hold_eco.tcl on the top's routed database,
# in the flow variant hold, then the flow's final report and GDS stages on it. It runs in the make
# of a top, whose TOP_* settings it takes, so both tops of release 1.4 use it: make eco for
# eba_top-eco, make grade-1ghz for eba_top-1ghz. The flow's repair on the routes stops once a
# round gains nothing, short of the settings' hold margin; this stage takes the layout on to that
# margin (TOP_ROUTE_HOLD_MARGIN), keeping every round that gains (runs E-3, C-7).
#
#   make hold-top     the stage, to 6_final.def and 6_final.gds of the variant hold

.PHONY: hold-top

HOLD_RESULTS := $(TOP_WORK)/results/asap7/eba_top/hold
HOLD_REPORTS := $(TOP_WORK)/reports/asap7/eba_top/hold
HOLD_LOGS    := $(TOP_WORK)/logs/asap7/eba_top/hold
HOLD_LAYOUT   = $(call TOP_LAYOUT,TOP_POOL_VIEWS=$(abspath $(TOP_POOL_VIEWS)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) $(1))

hold-top: $(HOLD_RESULTS)/6_final.def $(HOLD_RESULTS)/6_final.gds

$(HOLD_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb tools/hold_eco.tcl
	rm -rf $(HOLD_RESULTS) $(HOLD_REPORTS) $(HOLD_LOGS) && mkdir -p $(HOLD_RESULTS) $(HOLD_REPORTS) $(HOLD_LOGS)
	HOLD_START_DB=$(abspath $<) $(call HOLD_LAYOUT,FLOW_VARIANT=hold run RUN_SCRIPT=$(abspath tools/hold_eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_hold) > $(HOLD_LOGS)/6_0_hold.out 2>&1 || { tail -30 $(HOLD_LOGS)/6_0_hold.out; exit 1; }
	grep -A2 "^hold_eco:" $(HOLD_LOGS)/6_0_hold.out
	cp $(TOP_REPORTS)/scan_chains.txt $(HOLD_REPORTS)/scan_chains.txt

$(HOLD_RESULTS)/6_final.odb: $(HOLD_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(HOLD_RESULTS)/6_final.sdc
	$(call HOLD_LAYOUT,FLOW_VARIANT=hold do-6_report)

$(HOLD_RESULTS)/6_final.def: $(HOLD_RESULTS)/6_final.odb ;

$(HOLD_RESULTS)/6_final.gds: $(HOLD_RESULTS)/6_final.odb
	$(call HOLD_LAYOUT,FLOW_VARIANT=hold do-gds)
