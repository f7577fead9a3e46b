# Zither-EBA top level, 1 GHz speed grade, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so they take twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# test mode
if {[info exists ::env(TOP_SCAN_EN_FREE)]} {
  # The layout flow leaves scan_en free, so that hold repair also sees the shift paths to the
  # scan enables; their setup is timed at the shift period, in the shift mode.
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Scan shift is timed in its own mode, so scan_en is held at 0 here.
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# ingress, north edge
set ingress_in [get_ports ing_* -filter "direction == input"]
set_input_delay {*}$core -max 450 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 450 [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# credit return, north edge
set_output_delay {*}$core -max 450 [get_ports crd_*]
set_output_delay {*}$core -min 0 [get_ports crd_*]

# egress, south edge
set egress_out [get_ports egr_* -filter "direction == output"]
set_output_delay {*}$core -max 450 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 450 [get_ports egr_ready]
set_input_delay {*}$core -min 0 [get_ports egr_ready]

# match releases, west edge
set_input_delay {*}$core -max 600 [get_ports rel_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports rel_* -filter "direction == input"]
set_output_delay {*}$core -max 600 [get_ports rel_ready]
set_output_delay {*}$core -min 0 [get_ports rel_ready]

# notices, west edge
set_output_delay {*}$core -max 600 [get_ports ntf_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports ntf_* -filter "direction == output"]
set_input_delay {*}$core -max 600 [get_ports ntf_ready]
set_input_delay {*}$core -min 0 [get_ports ntf_ready]

# register port, west edge
set_input_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# scan ports, west edge: chains 0 to 7 on core_clk, chain 8 on fabric_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 450 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 450 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
# Each of these ports feeds only the first scan flop of a pool chain, whose scan enable comes from
# scan_en, held at 0 in this mode, so none of their paths is sensitized here. Their setup is
# timed in the shift mode and their hold stays here. make own-check-scan-inputs shows on both
# levels' netlists that these are their only loads.
set_false_path -setup -from $core_scan_in
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 450 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 450 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# clock crossing
# The register port's requests cross by toggle and synchronizer, with address and data held until the
# answer returns, so a bound of one core cycle on the crossing wires is enough.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The answer and the read data cross back the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# asynchronous resets, west edge
set_input_delay {*}$core -max 450 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 450 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Each reset is asynchronous and goes only into its own domain's synchronizer, so it gets one cycle of that domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# The fabric reset alike.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
# A reset with no clock has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
