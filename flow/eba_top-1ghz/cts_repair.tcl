# eba_top after the clock tree, 1 GHz grade
# The frozen steps of release 1.1 run first: memory clocks, pool clock delays, scan restitch, the
# tree held as built, and setup repair.

source flow/eba_top/cts_repair.tcl

# Delay cells on pool outputs
# A pool drives its status and offers from registers at its edge, and 91 top registers take them
# with no gate between. At FF those registers are clocked some 35 ps after the pools' own, and
# sign-off and flat timing read their hold at 0 ps, 11 to 15 ps below the router's extraction
# (runs C-2, C-3). Their setup has over 700 ps to spare, so each gets one delay cell, at its data
# pin alone.
set block [ord::get_db_block]
set delay_cell HB1xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells */$delay_cell]

set loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eba_pool"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [string match SDFH* [$master getName]] && [[$load getMTerm] getName] eq "D"} {
        lappend loads "[[$load getInst] getName]/D"
      }
    }
  }
}

set count 0
foreach pin [lsort $loads] {
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
    -buffer_name pool_delay_$count -net_name pool_delay_net_$count
  incr count
}
utl::info FLW 951 "Placed $count delay cells at pool outputs"

# Delay cells on the match release inputs
# Flat timing counts each input's budget from the mean clock arrival over the registers of both
# levels, which the pools' registers make later than the top's own, and it read hold on the match
# release inputs 0.6 ps short, 4 ps below the top's own run (run C-4). Their 600 ps budget leaves
# them over 150 ps of setup, so each gets one delay cell behind its input buffer, shared by all
# its loads. The same cells on the ingress inputs as well left their hold worse (run C-5).
estimate_parasitics -placement
set inputs 0
foreach port [get_ports rel_* -filter "direction == input"] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  set room 1
  foreach load $loads {
    set setup [get_property $load slack_max]
    if {$setup eq "" || $setup < 150} {
      set room 0
    }
  }
  if {$room && [llength $loads]} {
    insert_buffer -buffer_cell $delay_cell -net $net -buffer_name input_delay_$inputs -net_name input_delay_net_$inputs
    incr inputs
  }
}
set_dont_use [get_lib_cells */$delay_cell]
utl::info FLW 952 "Placed $inputs delay cells at data inputs"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
