# laypnr's netlist update, for the ECO of the routed top (eco/eco_top.tcl). It pairs registers
# by name, keeps the layout's cells wherever they still carry the signals that the new netlist
# asks for, proves the rest equal where it can, and places the new cells near their pins but
# not legally. It takes the detailed wires off the nets it changes.
proc eco_take_netlist {netlist} {
  update_netlist $netlist
}

# Extraction that timing reads at once, without a SPEF written and read back
proc eco_extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
