# after the clock tree: memories on the register tree, scan chains in tree order, constraints
# again, setup repair

# settings of the place-and-route tool's own
set ::layout_repair_args {}
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaf nets of the register tree, reached from core_clk through buffers and
# inverters alone, so that none lies behind a clock gate
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops 0
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  if {!$flops} {
    continue
  }
  set points {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y]
  }
  lappend tree_nets [list $net $points]
}

# Each memory gets a leaf buffer of its own, fed from the same net as the leaf buffer of the
# nearest register leaf (or from a net POOL_MEMORY_CLOCK_LEVEL - 1 levels further up) and
# standing at the memory's clock pin, so that the memory is clocked with those registers. Hung
# on a leaf net itself, with a buffer where the leaf lay far, a memory was clocked 20 to 40 ps
# after the registers that write it, and its 50 ps of hold at every input took 1,371 hold
# buffers in P-5. Fed a level further up, the memories came 45 ps ahead of every register,
# which widened the core clock's skew across the hierarchy by as much.
set index 0
foreach name $::pool_memories {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach entry $tree_nets {
    lassign $entry net points
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $::env(POOL_MEMORY_CLOCK_LEVEL)} {incr level} {
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(POOL_MEMORY_CLOCK_CELL)] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "$name clock on clkbuf_memory_$index, beside [$leaf_buffer getName], fed from [$feed getName]"
  incr index
}

# scan chains in clock tree order
# In P-5, 193 hold buffers served scan hops between leaves of the tree.
source flow/scripts/scan_restitch.tcl
set entries {}
foreach chain {0 1} {
  lappend entries [list $chain [[$block findBTerm scan_in\[$chain\]] getNet]]
}
set orders [restitch_scan_chains $block $entries]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain order} $orders {
  set index 0
  foreach inst $order {
    puts $report "$chain $index [$inst getName]"
    incr index
  }
}
close $report
global_connect
detailed_placement

# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is built. SDC_FILE is unset by this step.
set ::clock_tree_built 1
source $::env(POOL_LAYOUT_SDC)

# scan_en stays free from here on, so that hold repair also sees the shift
# paths; sign-off times them in the shift mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in shift, at 10 ns, which sign-off times in its own
# mode. At the functional period its 700 ps budget would have the repair size
# the whole enable tree for nothing.
set_false_path -setup -from [get_ports scan_en]

# Hold waits for the detailed routes (route_repair.tcl), since only the extracted tree gives the
# registers' real arrivals. Repaired on the placement's and the global routes' estimates, hold
# took 2,150 buffers in P-5, most on paths into the memories that kept 23 to 77 ps of slack.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup {*}$::layout_repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
