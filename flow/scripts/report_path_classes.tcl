# Worst setup path of each class of the top's known long paths, at one corner, on the routed top
# with the pool's timing view of that corner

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

set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READ_SPEF)

puts "== top, $::env(READ_CORNER) corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# classes, each as the options of report_checks
set pools [get_cells -filter "ref_name == eba_pool"]
set pool_pin {name {
  set pins {}
  foreach pool $::pools {
    lappend pins {*}[get_pins -quiet [get_full_name $pool]/$name]
  }
  return $pins
}}
set classes [list \
  "ingress inputs to the entries and their clock gates" [list -from [get_ports ing_* -filter "direction == input"]] \
  "pool offers and counts into the ingress unit" [list -from [apply $pool_pin st_*] -to [get_cells -hierarchical u_ingress.*]] \
  "pool read beats into the egress merge" [list -from [apply $pool_pin rsp_*] -to [get_cells -hierarchical u_egress.*]] \
  "egress merge to the egress ports" [list -to [get_ports egr_* -filter "direction == output"]] \
  "peer check into the pools" [list -to [apply $pool_pin rd_*]] \
  "release unit into the notice ring" [list -from [get_cells -hierarchical u_release.*] -to [get_cells -hierarchical u_notice.*]] \
  "notice and release ports" [list -from [get_ports {ntf_ready rel_*} -filter "direction == input"]] \
  "core reset input" [list -from [get_ports core_rst_n]]]

foreach {class filter} $classes {
  puts "-- $class"
  report_checks -path_delay max {*}$filter -group_path_count 1 -format end -digits 1
}
