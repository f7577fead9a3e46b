# laypnr settings of timing repair, sourced by the hooks of both levels after the clock tree and
# on the routes (flow/eba_pool, flow/eba_top)

# Setup repair otherwise first resizes all cells together for slack and area (some 3,000 at
# each stage of the top), which took hold slack that hold repair then bought back with buffers.
# With -few_cells it changes the cells of failing paths alone.
set ::layout_repair_args {-few_cells}

# Timing repair on the detailed routes, with extraction.
proc layout_repair_routed_timing {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
