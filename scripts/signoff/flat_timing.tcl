# Flat timing of the top with its four pools, one mode and one corner a session
# the specification's 100 ps, less the margin that release 1.1 restored
set skew_limit 90.0
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "ok    $::mode/$::corner $text"
  } else {
    incr ::failed
    puts "FAIL  $::mode/$::corner $text"
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_POOL_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC) \
              $::env(FLAT_POOL_SPEF) $::env(FLAT_TOP_SPEF)]
foreach name $inputs {
  if {![file isfile $name]} {
    verdict 0 "$name: missing"
    finish
  }
}

# both levels' netlists, the pool linked into each of its copies
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_POOL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set pools [get_cells * -filter "ref_name == $::env(FLAT_POOL_MASTER)"]
verdict [expr {[llength $pools] == 4}] "[llength $pools] pools linked from $::env(FLAT_POOL_NETLIST)"

# parasitics of each level, the pool's read once for each copy
if {$::env(FLAT_TOP_SPEF) ne "" && $::env(FLAT_POOL_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach pool $pools {
    read_spef -path [get_full_name $pool] $::env(FLAT_POOL_SPEF)
  }
  puts "      parasitics: $::env(FLAT_TOP_SPEF), and $::env(FLAT_POOL_SPEF) for each pool"
} else {
  puts "      parasitics: none (placed netlists, so wires add no delay and the clock has no tree yet)"
}

# Port budgets count from the mean clock arrival of the built tree, as at sign-off.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# The pools' memories have a typical view only, as the top's do, so they get the same derate.
set typical_only [get_lib_cells [lmap macro $::env(FLAT_TYPICAL_ONLY) {string cat */ $macro}]]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_propagated_clock [all_clocks]

# slack: setup is judged at the slow corner, hold at both
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$corner eq $::env(FLAT_SETUP_CORNER)} {
  verdict [expr {$setup >= 0 && $setup < 1e29}] [format "setup slack %.1f ps" $setup]
} else {
  puts [format "      setup slack %.1f ps, not judged at this corner" $setup]
}
verdict [expr {$hold >= 0 && $hold < 1e29}] [format "hold slack %.1f ps" $hold]

# core clock skew: the spread of the rising edge's late arrival over every register and
# macro clock pin of both levels
set clock $::env(FLAT_CLOCK)
set earliest ""
set latest ""
set missing 0
set pins [all_registers -clock $clock -clock_pins]
foreach pin $pins {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    incr missing
    continue
  }
  set arrival [expr {[$path arrival] * 1e12}]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
if {$earliest eq "" || $missing} {
  verdict 0 "$clock: $missing of [llength $pins] clock pins without an arrival"
  finish
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "      %s earliest %.1f ps at %s" $clock {*}$earliest]
puts [format "      %s latest %.1f ps at %s" $clock {*}$latest]
verdict [expr {$skew <= $skew_limit}] \
  [format "%s skew %.1f ps over %d register and macro clock pins, at most %.0f" $clock $skew [llength $pins] $skew_limit]

# worst paths for the run records, into the log alone; FLAT_PATHS gives their number
if {[info exists ::env(FLAT_PATHS)]} {
  report_checks -path_delay max -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}

finish
