# Slot read path of a routed level at one corner

# A session holds one corner's libraries only, as the hand-off views do, so that no model
# takes another corner's delays.
foreach name [concat $::env(READ_LIBS) $::env(READ_DB) $::env(READ_SDC) $::env(READ_SPEF)] {
  if {![file isfile $name]} {
    puts "FAIL  $name: missing"
    exit 1
  }
}

foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_db $::env(READ_DB)

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READ_SPEF)

puts "== $::env(READ_LEVEL), $::env(READ_CORNER) corner"
puts "database   $::env(READ_DB)"
puts "parasitics $::env(READ_SPEF)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set fields {slew cap fanout input_pins}

if {$::env(READ_LEVEL) eq "pool"} {
  set data_macros [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]
  set check_macro [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
  set bank_select [get_cells -hierarchical *lane_bank*]
  set read_registers [get_cells -hierarchical *raw_data*]

  # The macro's clock-to-output is typical-only with the 10% derate of the constraints.
  puts "== read: payload macro, bank mux, read data register"
  foreach delay {max min} {
    report_checks -path_delay $delay -from $data_macros -to $read_registers \
      -format full_clock_expanded -fields $fields -digits 1
  }

  puts "== read by bank"
  foreach bank {0 1} {
    set macros [get_cells -hierarchical "*g_bank\\\[$bank\\\]*" -filter "ref_name == fakeram7_128x64"]
    puts "-- bank $bank, [llength $macros] macros"
    report_checks -path_delay max -from $macros -format summary -digits 1
    report_checks -path_delay min -from $macros -format summary -digits 1
  }

  puts "== read: check macro"
  foreach delay {max min} {
    report_checks -path_delay $delay -from $check_macro -format full_clock_expanded -fields $fields -digits 1
  }

  puts "== bank select register to read data register"
  foreach delay {max min} {
    report_checks -path_delay $delay -from $bank_select -to $read_registers \
      -format full_clock_expanded -fields $fields -digits 1
  }

  puts "== address and bank enable into the payload macros"
  foreach delay {max min} {
    report_checks -path_delay $delay -to $data_macros -format full_clock_expanded -fields $fields -digits 1
  }
} else {
  set pools [lsort [lmap pool [get_cells -filter "ref_name == eba_pool"] {get_full_name $pool}]]

  # Each pool takes its read requests and peer checks from the release unit at the west end
  # and sends its read beats to the egress merge at the south centre.
  puts "== release path into each pool"
  foreach pool $pools {
    puts "-- $pool"
    report_checks -path_delay max -to [get_pins $pool/rd_*] -format summary -digits 1
    report_checks -path_delay min -to [get_pins $pool/rd_*] -format summary -digits 1
  }

  puts "== read beats from each pool, data and then every response output"
  foreach pool $pools {
    puts "-- $pool"
    foreach outputs [list rsp_data* rsp_*] {
      report_checks -path_delay max -from [get_pins $pool/$outputs] -format summary -digits 1
      report_checks -path_delay min -from [get_pins $pool/$outputs] -format summary -digits 1
    }
  }

  set far [lindex $pools end]
  puts "== release path into $far"
  foreach delay {max min} {
    report_checks -path_delay $delay -to [get_pins $far/rd_*] -format full_clock_expanded -fields $fields -digits 1
  }

  puts "== read beats from $far to the egress merge"
  foreach delay {max min} {
    report_checks -path_delay $delay -from [get_pins $far/rsp_data*] -format full_clock_expanded -fields $fields -digits 1
  }

  puts "== every response output of $far"
  foreach delay {max min} {
    report_checks -path_delay $delay -from [get_pins $far/rsp_*] -format full_clock_expanded -fields $fields -digits 1
  }
}
