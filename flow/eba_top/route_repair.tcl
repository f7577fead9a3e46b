# eba_top timing repair on the detailed routes
# On the sign-off's extraction hold missed by 1 to 3 ps at three scan hops among the ingress
# registers, under the global routes' estimate of them (T-7). The routed layout is extracted,
# repaired and routed again where it changed. The router's extraction read setup 12 ps better
# than the sign-off's at one path into the release unit, so setup is repaired to 15 ps.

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
