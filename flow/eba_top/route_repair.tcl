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

set_propagated_clock [all_clocks]
if {[info commands layout_repair_routed_timing] ne ""} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  layout_repair_routed_timing $::env(TOP_ROUTE_SETUP_MARGIN) $::env(TOP_ROUTE_HOLD_MARGIN) \
    $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
