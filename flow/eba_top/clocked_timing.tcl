# Timing of a stage behind the clock tree, at both corners: propagated clocks, port budgets
# against the built tree, wires estimated from the placement or the global routes
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

puts "== clocks"
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

puts "== setup, slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

puts "== hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes slow -group_path_count 2 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 4 -endpoint_path_count 1 -digits 1

puts "== limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
