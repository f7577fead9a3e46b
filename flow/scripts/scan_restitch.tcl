# Scan chains in clock tree order, after the tree
#
# The chains were stitched by location before the tree existed, so a hop often joins two flops on
# different leaves of the tree. A hop from QN to SI has no logic, so its hold slack is the
# clock-to-output less the difference of the two leaves' arrivals. Each chain's flops are taken
# leaf by leaf, in the order in which the leaves first appear along the chain, and keep their
# order within a leaf. Only the hops between leaves are then left with a skew to cover. A chain's
# length, its entry and its last flop stay as they were, and a synchronizer's stages stay
# together and in order.

# The scan input that a net reaches, through buffers and inverters only. Placement's repair can
# move a scan input behind the inverter of its flop's functional output.
proc restitch_next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# The flops of a chain, in order, from the net that enters it.
proc restitch_chain_flops {net} {
  set flops {}
  while {1} {
    set input [restitch_next_scan_input $net]
    if {$input eq ""} {
      return $flops
    }
    set inst [$input getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      return $flops
    }
  }
}

# A synchronizer's stages form one unit, so that a first stage feeds its second stage alone.
proc restitch_units {flops} {
  set units {}
  set group ""
  foreach inst $flops {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *sync* $name] && [regexp {^(.*)\[[0-9]+\]} $name -> this]} {
      if {$this eq $group} {
        lset units end [concat [lindex $units end] [list $inst]]
        continue
      }
      set group $this
    } else {
      set group ""
    }
    lappend units [list $inst]
  }
  return $units
}

proc restitch_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Restitches every chain. Entries are {chain entry_net}; returns each chain's flops in their new
# order, as a dictionary by chain.
proc restitch_scan_chains {block entries} {
  set orders {}
  set hops_before 0
  set hops_after 0
  foreach entry $entries {
    lassign $entry chain entry_net
    set flops [restitch_chain_flops $entry_net]
    if {[llength $flops] < 2} {
      utl::error FLW 935 "scan chain $chain: [llength $flops] flops found from [$entry_net getName]"
    }
    set chain_entry [[[lindex $flops 0] findITerm SI] getNet]

    # leaves in order of first appearance, the last unit kept at the end
    set units [restitch_units $flops]
    set tail [lindex $units end]
    set leaves {}
    foreach unit [lrange $units 0 end-1] {
      dict lappend leaves [restitch_leaf [lindex $unit 0]] $unit
    }
    set order {}
    dict for {leaf members} $leaves {
      foreach unit $members {
        lappend order {*}$unit
      }
    }
    lappend order {*}$tail

    # hops between leaves, before and after
    foreach list [list $flops $order] counter {hops_before hops_after} {
      for {set index 1} {$index < [llength $list]} {incr index} {
        if {[restitch_leaf [lindex $list $index]] ne [restitch_leaf [lindex $list [expr {$index - 1}]]]} {
          incr $counter
        }
      }
    }

    # each flop's scan input on the output of the one before it, so that every hop inverts once
    set previous $chain_entry
    foreach inst $order {
      set input [$inst findITerm SI]
      if {[$input getNet] ne $previous} {
        $input disconnect
        $input connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
    }

    dict set orders $chain $order
  }

  # Buffers and inverters that fed only scan inputs of the old order now drive nothing.
  set removed 1
  set buffers_removed 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr buffers_removed
        set removed 1
      }
    }
  }
  utl::info FLW 936 "scan chains in clock tree order: $hops_before hops between leaves before, $hops_after after;\
    $buffers_removed buffers and inverters left driving nothing removed"
  return $orders
}
