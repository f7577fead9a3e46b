# Hand-off views of a hardened level at one corner, in a session with only
# that corner's libraries: Liberty and SPEF, and with the slow corner the LEF
# abstract. With several corners loaded, the fast model would take the slow
# clock-to-output.
# Settings from the environment: VIEW_DESIGN, VIEW_CORNER, VIEW_LIBS, VIEW_DB,
# VIEW_SDC, VIEW_RULES and VIEW_DIR.

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set stem $::env(VIEW_DIR)/${design}_$corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The constraints without their driving cells, which the timing model would
# otherwise count into every arc, clock port included.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] \n]
close $source
set undriven $::env(VIEW_DIR)/${design}_undriven.sdc
set sdc [open $undriven w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $sdc

# port budgets against the built tree
set clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $stem.spef
read_spef $stem.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $stem.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
