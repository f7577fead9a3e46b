# eba_top scan chains, stitched by location after global placement
#
# Chain k (0 to 7) runs on core_clk: from scan_in[k] on the west edge through chain k % 2 of
# pool k / 2, back west over the flops of the north band (even
# chains) or the south band (odd chains) along that stretch of pools, through a share of the
# west end's flops, and out at scan_out[k]. Chain 8 holds the fabric_clk flops of the west end.
# The flops' only output is QN, so each stage inverts.

source [file join [file dirname [info script]] ../scripts/scan_chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The net that an input port drives, behind its port buffer if it has one.
proc port_input_net {block name} {
  set net [scan_net_of $block [$block findBTerm $name] $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [scan_net_of $block [[lindex $loads 0] findITerm Y] ${name}_scan]
  }
  return $net
}

# Takes an input pin off its net and puts it on another.
proc join_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Band flops from east to west, in columns of 10 um taken up and down by turns.
proc westward {flops dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / (10.0 * $dbu))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The stages of each synchronizer stay together and in order, so that a first stage feeds only its
# second stage and no chain ends on it. The database escapes the brackets of register names
# (stage\[0\]), so they are matched without the backslashes.
proc synchronizers_in_order {order} {
  set groups {}
  foreach inst $order {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *sync* $name] && [regexp {^(.*)\[([0-9]+)\]} $name -> group stage]} {
      dict lappend groups $group [list $stage $inst]
    }
  }
  set result {}
  foreach inst $order {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *sync* $name] && [regexp {^(.*)\[([0-9]+)\]} $name -> group stage]} {
      if {[dict exists $groups $group]} {
        foreach entry [lsort -integer -index 0 [dict get $groups $group]] {
          lappend result [lindex $entry 1]
        }
        dict unset groups $group
      }
    } else {
      lappend result $inst
    }
  }
  return $result
}

# pools, west to east, and the y range that they share
set pools {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eba_pool"} {
    lappend pools [list [$inst getName] $inst]
  }
}
set pools [lmap entry [lsort -dictionary -index 0 $pools] { lindex $entry 1 }]
set pool_box [[lindex $pools 0] getBBox]
set pools_west [$pool_box xMin]
set pools_bottom [$pool_box yMin]
set pools_top [$pool_box yMax]

# flops by clock and by part of the floorplan
set north {}
set south {}
set west {}
set fabric {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_port $inst]
  if {$clock eq "fabric_clk"} {
    lappend fabric $inst
  } elseif {$clock ne "core_clk"} {
    utl::error FLW 930 "scan: [$inst getName] is on no known clock"
  } elseif {$x < $pools_west} {
    lappend west $inst
  } elseif {$y >= $pools_top} {
    lappend north $inst
  } elseif {$y < $pools_bottom} {
    lappend south $inst
  } else {
    lappend west $inst
  }
}

# Each band is cut into four stretches by x, one for each pool's chain in that band.
set band_flops {}
foreach band [list $north $south] side {0 1} {
  set ordered [lreverse [westward $band $dbu]]
  set count [llength $ordered]
  for {set pool 0} {$pool < 4} {incr pool} {
    set stretch [lrange $ordered [expr {$pool * $count / 4}] [expr {($pool + 1) * $count / 4 - 1}]]
    dict set band_flops [expr {2 * $pool + $side}] [lreverse $stretch]
  }
}

# The west end's flops fill each chain up to an equal length, north chains from the north.
set west [scan_serpentine $west [expr {round(2.16 * $dbu)}]]
set total [expr {[llength $north] + [llength $south] + [llength $west]}]
set target [expr {int(ceil($total / 8.0))}]
set taken 0
set west_flops {}
foreach chain {0 2 4 6 1 3 5 7} {
  set share [expr {max(1, $target - [llength [dict get $band_flops $chain]])}]
  dict set west_flops $chain [lrange $west $taken [expr {$taken + $share - 1}]]
  incr taken $share
}
dict lappend west_flops 7 {*}[lrange $west $taken end]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set in_port scan_in\[$chain\]
  set out_port scan_out\[$chain\]
  set previous [port_input_net $block $in_port]
  # A scan input that synthesis left unread has no port buffer yet; it gets one, as every
  # switching port must, and hold repair then has a cell to work behind.
  if {[llength [$previous getBTerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_${chain}_buffer"]
    set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $buffered
    set pin_box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set previous $buffered
  }
  set index 0
  puts $report "chain $chain: $in_port"

  if {$chain < 8} {
    # The port feeds the pool's chain directly, as the RTL connects them. In the functional mode
    # this path is false for setup (see the constraints), and hold repair buffers it.
    set pool [lindex $pools [expr {$chain / 2}]]
    set pool_chain [expr {$chain % 2}]
    join_pin [$pool findITerm scan_in\[$pool_chain\]] $previous
    set pool_out [$pool findITerm scan_out\[$pool_chain\]]
    if {[$pool_out getNet] ne "NULL"} {
      $pool_out disconnect
    }
    set previous [scan_net_of $block $pool_out "[$pool getName]_scan_out$pool_chain"]
    puts $report "[$pool getName] chain $pool_chain"
    set order [concat [dict get $band_flops $chain] [dict get $west_flops $chain]]
  } else {
    set order [scan_serpentine $fabric [expr {round(2.16 * $dbu)}]]
  }

  # no synchronizer stage at the end of a chain, even one whose group another chain shares
  set order [synchronizers_in_order $order]
  set last [lsearch -not -glob [lreverse [lmap inst $order { $inst getName }]] *sync*]
  if {$last > 0} {
    set tail [lindex $order end-$last]
    set order [concat [lreplace $order end-$last end-$last] [list $tail]]
  }

  foreach inst $order {
    join_pin [$inst findITerm SI] $previous
    set previous [scan_net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    puts $report [$inst getName]
    incr index
  }

  set out_net [scan_net_of $block [$block findBTerm $out_port] $out_port]
  scan_free_output $block $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin_box [[lindex [[$block findBTerm $out_port] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts $report $out_port
  utl::info FLW 931 "scan chain $chain: $index top flops"
}
close $report

# scan_en tree
# scan_en reaches every scan enable, of the flops, the clock gates and the pools, through a tree of
# buffers built by cutting the loads into up to four by place, across their longer side,
# until a buffer drives 24 of them or fewer. Left to the repair of long wires alone, the net became a
# chain of some 30 buffers along the strip.
# Loads are lists of {x y iterm}.
proc scan_enable_tree {block loads level} {
  set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
  set name scan_en_tree_[incr ::scan_enable_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[llength $loads] <= 24} {
    foreach load $loads {
      [lindex $load 2] connect $net
    }
  } else {
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
    set count [llength $sorted]
    set parts [expr {min(4, ($count + 23) / 24)}]
    for {set part 0} {$part < $parts} {incr part} {
      set members [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
      [scan_enable_tree $block $members [expr {$level + 1}]] connect $net
    }
  }
  return [$buffer findITerm A]
}

# The scan enables, collected through any buffers that placement has put on the net already;
# those buffers go.
set ::scan_enable_buffers 0
set scan_enable [port_input_net $block scan_en]
set loads {}
set nets [list $scan_enable]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" || [[$inst getMaster] isBlock]} {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend loads [list $x $y $iterm]
      $iterm disconnect
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      odb::dbInst_destroy $inst
    }
  }
  if {$net ne $scan_enable && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
[scan_enable_tree $block $loads 0] connect $scan_enable
utl::info FLW 933 "scan_en tree: $::scan_enable_buffers buffers to [llength $loads] scan enables"

# supplies of the buffers added here
global_connect
