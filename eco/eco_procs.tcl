# Procedures of the ECO of the routed top (eco_top.tcl)

proc eco_pin_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_data_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch {CLK SE SI} [[$iterm getMTerm] getName]] < 0} {
      lappend nets [list $iterm $net]
    }
  }
  return $nets
}
# The netlist update leaves each new cell beside one of its pins. A new register goes instead to
# the mean of the start cells and ports that its data input is taken from, so that the new
# registers gather by the logic they sample, and each new gate then moves, over some rounds, to
# the mean of its nets' other pins. Clock and scan pins and nets of many pins do not pull.
proc eco_place_new_cells {added} {
  set new_names [dict create]
  foreach inst $added {
    dict set new_names [$inst getName] 1
  }
  foreach inst $added {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set points {}
    set front [list $inst]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
      set next {}
      foreach cell $front {
        foreach pair [eco_data_nets $cell] {
          lassign $pair iterm net
          if {![$iterm isInputSignal]} {
            continue
          }
          foreach bterm [$net getBTerms] {
            lappend points [eco_pin_point $bterm]
          }
          foreach other [$net getITerms] {
            set source [$other getInst]
            if {![$other isOutputSignal] || [dict exists $seen [$source getName]]} {
              continue
            }
            dict set seen [$source getName] 1
            if {[dict exists $new_names [$source getName]] && ![[$source getMaster] isSequential]} {
              lappend next $source
            } elseif {![dict exists $new_names [$source getName]]} {
              lappend points [eco_pin_point $source]
            }
          }
        }
      }
      set front $next
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    $inst setLocation [expr {int($sum_x / [llength $points])}] [expr {int($sum_y / [llength $points])}]
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach pair [eco_data_nets $inst] {
        set net [lindex $pair 1]
        set others {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend others [eco_pin_point [$other getInst]]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend others [eco_pin_point $bterm]
        }
        if {[llength $others] == 0 || [llength $others] > 24} {
          continue
        }
        foreach point $others {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      }
    }
  }
}

# Start cells held in place, and their own placement status again
proc eco_hold_start {block start_status} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc eco_release_start {block start_status} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc eco_clock_root {net} {
  while {$net ne "NULL"} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A new register joins the clock leaf of the nearest start register whose leaf the clock reaches
# through buffers alone, if that register is within 10 um, and takes its scan enable. No leaf
# takes more than three new registers, since a long stub or extra load slows the clock edge of
# every register on the leaf. The other new registers, in groups of 20 um across, each get a
# leaf buffer of their own, of the nearest such leaf buffer's master and fed from its input, so
# that they are clocked like their neighbours.
proc eco_clock_new_registers {block added start_status} {
  set clock_buffers {}
  set leaf_root [dict create]
  set leaf_use [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $leaf_root [$leaf getName]]} {
        dict set leaf_root [$leaf getName] [eco_clock_root $leaf]
      }
      lappend registers $inst
    }
  }
  set lone {}
  foreach inst $added {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set root [eco_clock_root [[$inst findITerm CLK] getNet]]
    set best ""
    foreach other $registers {
      set leaf [[$other findITerm CLK] getNet]
      if {[dict get $leaf_root [$leaf getName]] ne $root} {
        continue
      }
      set distance [eco_distance $inst $other]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no clock leaf of $root for [$inst getName]"
    }
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set leaf [[$best findITerm CLK] getNet]
    if {$best_distance <= 10000 && (![dict exists $leaf_use [$leaf getName]] || [dict get $leaf_use [$leaf getName]] < 3)} {
      dict incr leaf_use [$leaf getName]
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $leaf
      puts "eco: [$inst getName] on [$leaf getName] beside [$best getName]"
    } else {
      lappend lone [list $inst $best]
    }
  }
  set leaf_count 0
  while {[llength $lone]} {
    lassign [lindex $lone 0] first nearest
    set group {}
    set rest {}
    foreach entry $lone {
      if {[eco_distance [lindex $entry 0] $first] <= 20000} {
        lappend group [lindex $entry 0]
      } else {
        lappend rest $entry
      }
    }
    set lone $rest
    set leaf_buffer [eco_driver [[$nearest findITerm CLK] getNet]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clock_$leaf_count]
    set net [odb::dbNet_create $block eco_clock_net_$leaf_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    puts "eco: eco_clock_$leaf_count ([[$buffer getMaster] getName]) beside [$leaf_buffer getName] for [llength $group] registers"
    incr leaf_count
  }
  return $clock_buffers
}

# Start cells, and start nets that no new cell is on, made dont_touch; the nets so held
proc eco_hold_unchanged {block start_status} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco: [dict size $touched] nets with new cells on them"
  return $held_nets
}

proc eco_release_unchanged {block held_nets} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# New gates and buffers are named eco_N, and the hold repair's buffers eco_hold_N; new registers
# keep their RTL names.
proc eco_name_new_cells {block start_status} {
  set count 0
  set holds 0
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      continue
    }
    incr added
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      $inst rename eco_hold_$holds
      incr holds
    } elseif {![[$inst getMaster] isSequential] && ![string match eco_* [$inst getName]]} {
      $inst rename eco_$count
      incr count
    }
  }
  puts "eco: $added cells added, [expr {[dict size $start_status] - ([llength [$block getInsts]] - $added)}] start cells removed"
}
