# Timing of a saved stage at both corners, with the level's own constraints
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

puts "== setup, slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

puts "== setup by kind of path, slow corner"
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set kinds [list \
  "macro reads" [list -from $macros] \
  "macro inputs" [list -to $macros] \
  "from inputs" [list -from [all_inputs -no_clocks]] \
  "to outputs" [list -to [all_outputs]]]
foreach {kind filter} $kinds {
  puts "-- $kind"
  report_checks -path_delay max -scenes slow {*}$filter -group_path_count 1 -fields {slew cap fanout} -digits 1
}

puts "== hold, fast corner"
report_worst_slack -min -digits 1

puts "== limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
