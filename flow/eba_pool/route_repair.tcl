# eba_pool timing repair on the detailed routes
# The routed layout is extracted, repaired and routed again where it changed, in rounds. This is
# the pool's only hold repair. Hold buffers may use the HB delay cells that the list of weak
# cells bars.

set ::layout_repair_args {}
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# The port budgets count from the mean clock arrival, which the constraints find as they are
# read, so they are read again on the extracted routes.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(POOL_LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

if {[info commands layout_repair_routed_timing] ne ""} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  layout_repair_routed_timing $::env(POOL_ROUTE_SETUP_MARGIN) $::env(POOL_ROUTE_HOLD_MARGIN) \
    $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
