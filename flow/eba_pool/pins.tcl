# Pin placement of the pool, by group

source flow/eba_pool/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_width / 2}]

# The clock pin stands at the middle of the north edge, where the top's trunk
# arrives, on the M5 track nearest it. Off the tracks, the tree's wider root
# wire could not enter it.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count track
set clock_x [expr {($origin + round(($middle * $dbu - $origin) / $track) * $track) / double($dbu)}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.2}

# stretches of the north and south edges: over each macro column, and between them
lassign [core_box] core_llx core_lly core_urx core_ury
set column_width [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]
set west_column [list $core_llx [expr {$core_llx + $column_width}]]
set east_column [list [expr {$core_urx - $column_width}] $core_urx]
set lanes [list [expr {[lindex $west_column 1] + 2}] [expr {[lindex $east_column 0] - 2}]]
set west_split [expr {($core_llx + [lindex $west_column 1]) / 2}]

# Write beats enter on the north edge above the lane logic, and read beats
# leave on the south edge, so a beat crosses the pool once. Read requests come
# from the release unit at the west end of the strip and status goes to
# steering in the north band, so both sit at the west end of the north edge,
# which the north band reaches without crossing a pool. Configuration is
# static, so it takes the east end.
set_io_pin_constraint -region top:$core_llx-$west_split -pin_names [get_ports rd_*]
set_io_pin_constraint -region top:$west_split-[lindex $west_column 1] -pin_names [get_ports st_*]
set_io_pin_constraint -region top:[join $lanes -] -pin_names [get_ports wr_*]
set_io_pin_constraint -region top:[join $lanes -] -group -order -pin_names [get_ports wr_data*]
set_io_pin_constraint -region top:[join $east_column -] -pin_names [get_ports cfg_*]

set_io_pin_constraint -region bottom:[join $lanes -] -pin_names [get_ports rsp_*]
set_io_pin_constraint -region bottom:[join $lanes -] -group -order -pin_names [get_ports rsp_data*]

# Reset and scan stand on the west edge above and below the bank 0 column,
# nearest the top's reset register and test ports. Chain 0 starts and ends in
# the north band, chain 1 in the south band.
lassign [column_extent] column_bottom column_top
set_io_pin_constraint -region left:[expr {$column_top + 1}]-$core_ury \
  -pin_names [get_ports {rst_n scan_en scan_in[0] scan_out[0]}]
set_io_pin_constraint -region left:$core_lly-[expr {$column_bottom - 1}] \
  -pin_names [get_ports {scan_in[1] scan_out[1]}]
