# eba_top timing repair on the global routes
# The flow's own repair in this stage is skipped (SKIP_INCREMENTAL_REPAIR) and made here: slew,
# load and fanout, then setup. Hold waits for the detailed routes (route_repair.tcl).

# settings of the place-and-route tool's own
set ::layout_repair_args {}
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# clock tree on the global routes
# The tree stays as built. An evening of the tree at this stage (repair of its skew on the global
# routes' estimate) read 143 to 157 ps of skew where the extracted tree had 48 ps. In T-9 it
# kept no change to core_clk, and in a trial with the scan hops in clock tree order it kept one
# round, which took the routed top's register skew from 48 to 82 ps and the skew across the
# hierarchy over its 100 ps limit.

# slew, load and fanout
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup
# Hold is not repaired here. The global routes' estimate of the clock nets read the core clock's
# skew as 143 ps where the extracted tree had 48 ps, so the repair here answered misses that the
# routed layout does not have: 6,243 buffers in T-9, of which some paths kept over 100 ps of
# hold slack at the fast corner. Repaired once on the extracted routes, hold took 1,443.
estimate_parasitics -global_routing
repair_timing_helper -setup {*}$::layout_repair_args
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# A fresh global route of the repaired netlist: the incremental routes of the repair's cells
# leave tracks over that a full route clears.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
