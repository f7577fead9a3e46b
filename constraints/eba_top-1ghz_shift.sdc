# Zither-EBA top level, 1 GHz speed grade, scan shift mode (ps, fF)
# The shift mode does not depend on the core clock's functional period: this is the shift mode of
# release 1.1 as it stands.

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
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

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core clock ports
set core_in [get_ports {ing_* egr_* rel_* ntf_*} -filter "direction == input"]
set core_out [get_ports {ing_* crd_* egr_* rel_* ntf_*} -filter "direction == output"]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# fabric clock ports
set_input_delay {*}$fabric -max 4000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric -max 4000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# scan: chains 0 to 7 on core_clk, chain 8 on fabric_clk, and scan_en to both
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# clock crossing
# The crossing ends at the registers of each side, and starts at the other clock's registers and
# at the ports whose budget counts from the other clock. scan_en has a budget against each clock,
# and each domain's scan enables are held to their own clock's: against the fabric clock's, the
# core registers would need hold against a tree 340 ps deeper at the slow corner, although one
# tester edge drives scan_en for both.
set fabric_registers [all_registers -clock fabric_clk]
set core_registers [all_registers -clock core_clk]
# Chains never mix clocks, and the functional crossing keeps its toggle and synchronizer, so one shift cycle bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_registers
# The answer and the read data cross back the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_registers
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks fabric_clk] -to $core_registers
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to $fabric_registers

# asynchronous resets
set_input_delay {*}$core -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 4000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Each reset is asynchronous and goes only into its own domain's synchronizer, so it gets one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# A reset with no clock has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
