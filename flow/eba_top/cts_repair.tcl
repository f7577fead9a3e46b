# eba_top after the clock tree: memories onto the register tree, then timing repair against the
# port budgets of the built tree

set block [ord::get_db_block]

# The clock port behind a net, through buffers and inverters only; empty behind a clock gate.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# memory clock pins
# Each memory gets a leaf buffer of its own, beside the leaf buffer of the nearest register that
# core_clk reaches through the tree's buffers, fed from the same net and standing at the memory's
# clock pin. The memory is then clocked with the registers it talks to, and its 25 fF clock pins
# stay off their leaf.
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[string match SDFH* [[$inst getMaster] getName]] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
    lappend registers [list {*}[lrange [$clock getAvgXY] 1 2] [$clock getNet]]
  }
}
set memories {}
foreach iterm $::memory_clock_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set index 0
dict for {memory pins} $memories {
  lassign [lrange [[lindex $pins 0] getAvgXY] 1 2] x y
  set ranked [lsort -integer -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
  }]]
  set leaf ""
  foreach candidate $ranked {
    if {[clock_root [lindex $candidate 1]] eq "core_clk"} {
      set leaf [lindex $candidate 1]
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 942 "clock tree: no register tree net for [$memory getName]"
  }
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_MEMORY_CLOCK_CELL)] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 941 "clock tree: [$memory getName] on clkbuf_memory_$index, beside [$leaf_buffer getName],\
    fed from [[[$leaf_buffer findITerm A] getNet] getName]"
  incr index
}
# pool clock pins
# The tree builder balances a pool's clock pin against the latest register in the pool's view,
# with its late derate, so the pool's registers came out some 65 ps (slow corner) ahead of the
# top's. A short chain of buffers at each pool's clock pin takes that back.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eba_pool"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  for {set stage 0} {$stage < $::env(TOP_POOL_CLOCK_DELAY_STAGES)} {incr stage} {
    insert_buffer -buffer_cell $::env(TOP_POOL_CLOCK_DELAY_CELL) -load_pins [get_pins [$inst getName]/core_clk] \
      -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
  }
}

source [file join [file dirname [info script]] scan_restitch.tcl]

global_connect
detailed_placement

# The tree is held as built. Left free, timing repair resized its buffers for slack and spread
# the registers' arrivals over 100 ps.
source [file join [file dirname [info script]] clock_cells.tcl]
set held 0
foreach port {core_clk fabric_clk} {
  foreach inst [clock_tree_cells $port] {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 943 "clock tree: $held buffers, inverters and gates held as built"

# Port budgets count from the mean arrival at the registers once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1

# setup repair
# Hold waits for the detailed routes (route_repair.tcl). On the placement's estimates the tree
# looked balanced to 22 ps, and on the global routes 92 to 157 ps, against 48 ps extracted; the
# 3,400 hold buffers once placed here went to the wrong ends.
repair_timing_helper -setup {*}$::layout_repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
