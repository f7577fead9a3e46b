# laypnr settings of the top's layout, sourced by the top's hooks at the clock tree and on the
# global routes (flow/eba_top/cts.tcl, grt_repair.tcl)

# The tree builder spends skew on timing unless -max_skew bounds it.
if {[info exists ::env(CTS_ARGS)] && [lsearch $::env(CTS_ARGS) -max_skew] < 0} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -max_skew $::env(TOP_CLOCK_MAX_SKEW)]
}

# Repair also buffers nets against crosstalk, which no limit asks for. The setting is kept in
# the database, so it holds for every later stage.
if {$::env(TOP_NOISE_CURES) == 0} {
  set_signoff_parts -noise_cures 0
}

# Setup repair otherwise first resizes all cells together for slack and area (some 3,000 at
# each stage), which took hold slack that hold repair then bought back with buffers. With
# -few_cells it changes the cells of failing paths alone.
set ::layout_repair_args {-few_cells}

# Timing repair on the detailed routes, with extraction (flow/eba_top/route_repair.tcl).
proc layout_repair_routed_timing {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
