# eba_pool timing repair on the global routes: slew, load and fanout, then setup
# Hold waits for the detailed routes (route_repair.tcl).

set ::layout_repair_args {}
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# slew, load and fanout
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup
estimate_parasitics -global_routing
repair_timing_helper -setup {*}$::layout_repair_args
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
