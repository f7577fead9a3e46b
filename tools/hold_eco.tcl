# Hold repair of the routed top as a stage of its own (flow variant hold), in laypnr: the routed
# database without its fillers, the constraints read again on the extracted routes, laypnr's repair
# on the detailed routes to the top's route margins (TOP_ROUTE_HOLD_MARGIN, TOP_ROUTE_SETUP_MARGIN
# of its settings) with every round that gains kept, then fill. Writes 6_1_fill.odb and .sdc for
# the flow's final report and GDS stages.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

remove_fillers

# The constraints on the extracted routes, as the flow's own repair reads them (route_repair.tcl)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
puts "hold_eco: start"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Repair on the detailed routes, keeping every round that gains, with the HB delay cells freed
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_routed_timing -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] -all_gains -more_rounds
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

extract_parasitics -for_timing -ext_model_file $rules
puts "hold_eco: end"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay min -group_path_count 10 -format end -digits 4

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
