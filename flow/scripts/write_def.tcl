# DEF, and the netlist if asked for, of a saved stage
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog $::env(STAGE_NETLIST)
}
