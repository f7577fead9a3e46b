# eba_top timing repair on the detailed routes
# The routed layout is extracted, repaired and routed again where it changed, in rounds. This is
# the only hold repair of the top, since only the extracted clock tree gives the registers' real
# arrivals (grt_repair.tcl). Hold buffers may use the HB delay cells that the list of weak cells
# bars; with BUFx2 alone the hold buffers once came to 10.8% of the cell area. The margins are
# set in the top's settings, above what the router's extraction and the sign-off's differ by.

set ::layout_repair_args {}
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# Port budgets count from the register nearest the mean clock arrival, which the constraints
# choose as they are read. They were read before the routes existed, so the choice rested on
# estimates, while sign-off makes it on its extraction; at the ingress inputs the two differed by
# 14 ps of hold (T-10). They are read again here on the extracted routes.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

if {[info commands layout_repair_routed_timing] ne ""} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  layout_repair_routed_timing $::env(TOP_ROUTE_SETUP_MARGIN) $::env(TOP_ROUTE_HOLD_MARGIN) \
    $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
