# eba_pool constraints of the 1 GHz speed grade, functional mode (ps, fF)
# The shift mode sets pool_mode to shift and reads this file.

if {![info exists pool_mode]} {
  set pool_mode func
}

# core_clk
if {$pool_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical-only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

# scan
if {$pool_mode eq "func"} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port but core_clk and scan_en is registered at the pool edge, and the
# top owns the other 700 ps of each path.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget 700

# reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# allocation and write beats
set_input_delay {*}$outside -max $budget [get_ports {wr_*}]
set_input_delay {*}$outside -min 0 [get_ports {wr_*}]

# read requests and peer check
set_input_delay {*}$outside -max $budget [get_ports {rd_*}]
set_input_delay {*}$outside -min 0 [get_ports {rd_*}]

# configuration
set_input_delay {*}$outside -max $budget [get_ports {cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_*}]

# read beats and verdicts
set_output_delay {*}$outside -max $budget [get_ports {rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_*}]

# offers, counts and eviction requests
set_output_delay {*}$outside -max $budget [get_ports {st_*}]
set_output_delay {*}$outside -min 0 [get_ports {st_*}]
