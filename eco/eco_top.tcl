# ECO of the routed top of release 1.1: ECC_ERR_AT (release 1.2)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_TOOL_TCL)
source $::env(LAYOUT_TOOL_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]

set block [ord::get_db_block]

# the start's cells and how each is placed
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# the patched logic, from the patched synthesis with the layout's scan chains
global_route -start_incremental
eco_take_netlist $::env(ECO_NETLIST)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells from the patched netlist"

# new cells into free space, every start cell held where it is
eco_place_new_cells $added
eco_hold_start $block $start_status
detailed_placement

# clock leaves and scan enables of the new registers
set added [concat $added [eco_clock_new_registers $block $added $start_status]]
detailed_placement
global_connect

# repair of the new nets' slew, load and setup, and of nothing else
set held_nets [eco_hold_unchanged $block $start_status]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
detailed_placement
eco_release_start $block $start_status
check_placement -verbose

# incremental global and detailed routing of the nets that changed
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# hold and setup on the extracted routes, where the change needs it
eco_hold_start $block $start_status
layout_repair_routed_timing $::env(TOP_ROUTE_SETUP_MARGIN) $::env(TOP_ROUTE_HOLD_MARGIN) \
  $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_release_start $block $start_status
eco_release_unchanged $block $held_nets
eco_name_new_cells $block $start_status

# timing on the extracted routes
eco_extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_cells eco_*] -group_path_count 5 -format end -digits 3
report_checks -path_delay min -through [get_cells eco_*] -group_path_count 5 -format end -digits 3

# fill, and the database that the flow's final report and GDS stages take
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
