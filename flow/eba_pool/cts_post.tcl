# after the clock tree: memories on the register tree, constraints again, repair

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

# Each memory takes the nearest leaf net that no other memory has taken, by
# the pins on it, so that its clock arrives with its neighbours' registers'.
# Trunk nets would clock it early and cost more hold buffers.
set taken {}
foreach name $::pool_memories {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach entry $tree_nets {
    lassign $entry net points
    if {[$net getName] in $taken} {
      continue
    }
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_x $x
        set best_y $y
      }
    }
  }
  $pin connect $best
  lappend taken [$best getName]
  utl::info FLW 932 "$name clock on [$best getName], [expr {$best_distance / double($dbu)}] um from its nearest pin"

  # A memory far from every free leaf gets a buffer at that leaf's nearest
  # pin, which drives the long wire, so that the leaf's registers keep their
  # sharp edges.
  if {$best_distance > 10 * $dbu} {
    set buffer_name "[string map {\\ {} [ {} ] {} . _} $name]_clock"
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name/clk] \
      -location [list [expr {$best_x / double($dbu)}] [expr {$best_y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
  }
}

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

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
