# Scan chains stitched by location, after a first global placement

# Net on a port or an output pin, made if the pin has none
proc scan_net_of {block object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $object connect $net
  }
  return $net
}

# Takes whatever drives an output port's net off it, and removes cells that
# are left driving nothing (the tie cell and buffers of a constant output).
proc scan_free_output {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    while {$inst ne ""} {
      set loads 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" &&
            [llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] > 1} {
          incr loads
        }
      }
      if {$loads} {
        break
      }
      set before ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          foreach other [[$pin getNet] getITerms] {
            if {[$other isOutputSignal]} {
              set before [$other getInst]
            }
          }
        }
      }
      odb::dbInst_destroy $inst
      set inst $before
    }
  }
}

# Flops of one chain in serpentine order: stripes of the given height from
# north to south, east and west by turns, starting at the west.
proc scan_serpentine {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {int($y / $stripe)}] $x $inst]
  }
  set order {}
  set stripes [lsort -integer -decreasing -unique [lmap entry $keyed {lindex $entry 0}]]
  set eastward 1
  foreach index $stripes {
    set members [lsearch -all -inline -index 0 -integer $keyed $index]
    set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# The stages of each synchronizer stay together and in order, so that a first
# stage feeds its second stage alone and no chain ends on it.
proc scan_keep_synchronizers {order pattern} {
  set groups {}
  foreach inst $order {
    set name [$inst getName]
    if {[string match $pattern $name] && [regexp {^(.*)\[([0-9]+)\]} $name -> group stage]} {
      dict lappend groups $group [list $stage $inst]
    }
  }
  set placed {}
  set result {}
  foreach inst $order {
    set name [$inst getName]
    if {[string match $pattern $name] && [regexp {^(.*)\[([0-9]+)\]} $name -> group stage]} {
      if {[dict exists $placed $group]} {
        continue
      }
      dict set placed $group 1
      foreach entry [lsort -integer -index 0 [dict get $groups $group]] {
        lappend result [lindex $entry 1]
      }
    } else {
      lappend result $inst
    }
  }
  return $result
}

# chains: list of {scan_in_port scan_out_port}; flops are shared out by height,
# the first chain taking the northmost. Each chain ends in a buffer at its port.
proc stitch_scan_chains {chains stripe_um sync_pattern buffer_master chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [$inst getLocation] 1] [$inst getName] $inst]
    }
  }
  set flops [lmap entry [lsort -integer -decreasing -index 0 [lsort -index 1 $flops]] {lindex $entry 2}]
  set count [llength $chains]
  set total [llength $flops]

  set out [open $chain_file w]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] in_port out_port
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set order [scan_serpentine [lrange $flops $first $last] [expr {round($stripe_um * $dbu)}]]
    set order [scan_keep_synchronizers $order $sync_pattern]

    set previous [scan_net_of $block [$block findBTerm $in_port] $in_port]
    set index 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
      puts $out "$chain $index [$inst getName]"
      incr index
    }
    set out_net [scan_net_of $block [$block findBTerm $out_port] $out_port]
    scan_free_output $block $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "[string map {\[ _ \] {}} $out_port]_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    utl::info FLW 920 "chain $chain: $in_port to $out_port through $index flops"
  }
  close $out
}
