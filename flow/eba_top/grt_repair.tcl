# eba_top timing repair on the global routes
# The flow's own repair in this stage is skipped (SKIP_INCREMENTAL_REPAIR) and made here in the
# same order, so that hold repair may use the hold buffers that the list of weak cells bars.
# With BUFx2 alone it took 4,300 buffers here, and the hold buffers came to 10.8% of the cell area.

# settings of the place-and-route tool's own
set ::layout_repair_args {}
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# clock tree on the global routes
# The tree was balanced on estimates of the placement. On the global routes the top's registers
# spread over 92 ps (slow corner), so the tree is evened out once more before timing repair, and
# then held again.
source [file join [file dirname [info script]] clock_cells.tcl]
proc hold_clock_trees {hold} {
  foreach port {core_clk fabric_clk} {
    foreach inst [clock_tree_cells $port] {
      $inst setDoNotTouch $hold
    }
  }
}
hold_clock_trees 0
global_route -start_incremental
if {[info commands layout_even_clock_trees] ne ""} {
  layout_even_clock_trees $::env(TOP_CLOCK_MAX_SKEW)
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_tree.rpt
hold_clock_trees 1
estimate_parasitics -global_routing

# slew, load and fanout
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup, then hold
estimate_parasitics -global_routing
repair_timing_helper -setup {*}$::layout_repair_args
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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
