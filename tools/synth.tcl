# Synthesis of one level, run as: gatesyn tools/synth.tcl
# Inputs come from the environment that tools.mk sets (SYNTH_*).

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# slow-corner libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# DFFHQx4 has no scan twin, so the scan swap after the floorplan could not take it.
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $top -ignore_assertions $::env(SYNTH_FILES)

# Registers keep their names and their stored polarity, so that the scan swap,
# the equivalence check and the sign-off comparison pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay, also one whose enable turns out constant. Each stands as
# u_icg inside the eba_clock_gate wrapper.
set gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
