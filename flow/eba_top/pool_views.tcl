# First views of the pool for the top, from the pool's placed database: its abstract, and its
# timing at one corner a session, since with several corners loaded the fast view would take
# the slow clock-to-output. The constraints are read without their driving cells, which the
# timing model would otherwise count into every arc.
# Settings from the environment: VIEW_CORNER (slow, typical or fast), VIEW_DB, VIEW_SDC,
# VIEW_DIR, PLATFORM_DIR, and SLOW_LIBS, TYPICAL_LIBS or FAST_LIBS.

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set source [open $::env(VIEW_SDC)]
set lines [split [read $source] \n]
close $source
set undriven $::env(VIEW_DIR)/eba_pool_$corner.sdc
set sdc [open $undriven w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $sdc
read_sdc $undriven

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Behind the pool's clock tree the model takes the tree's latency and the clock pin's own load.
if {[llength [get_cells -quiet clkbuf_*]]} {
  set_propagated_clock [all_clocks]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/eba_pool_abstract.lef
}
write_timing_model -library_name eba_pool_$corner $::env(VIEW_DIR)/eba_pool_$corner.lib
