# Hold buffers of a routed level, grouped by the path that each one serves
#
# A hold buffer is traced forward through buffers to the pins that it feeds, and back through
# buffers to the pin that drives it. Its group is named by that driver and by the first pin it
# feeds: a scan input (a scan hop), a memory input, a register's data input or an output port,
# from a register, a memory, an input port or a clock gate. For the register-to-register paths
# and the scan hops the clock leaves of both ends are compared, since a hop between two leaves
# carries the difference of their arrivals.
#
# With GROUPS_LIBS, GROUPS_SDC and GROUPS_SPEF (one corner, normally the fast one) each buffer
# also gets the hold slack of the worst path through it, that path's ends, and the clock
# arrivals at both ends.
#
# Settings from the environment: GROUPS_LEFS, GROUPS_DEF, GROUPS_OUT (a table, one line a buffer)
# and GROUPS_HOLD_PATTERN (the hold buffers' instance names).

foreach lef $::env(GROUPS_LEFS) {
  read_lef $lef
}
set timed [expr {[info exists ::env(GROUPS_LIBS)] && $::env(GROUPS_LIBS) ne ""}]
if {$timed} {
  foreach lib $::env(GROUPS_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(GROUPS_DEF)
if {$timed} {
  set ::clock_tree_built 1
  read_sdc $::env(GROUPS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(GROUPS_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern $::env(GROUPS_HOLD_PATTERN)

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_port {pin} {
  return [string match *dbBTerm* $pin]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

# the pin that drives a net, back through buffers
proc source_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_port $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the pins that a net feeds, forward through buffers
proc sinks_of {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc clock_leaf {inst} {
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [[$pin getNet] getName]
    }
  }
  return ""
}

# clock arrival at the clock pin of a path's end, in the library's time unit
proc clock_arrival {pin_name} {
  set inst [file dirname $pin_name]
  foreach name {CLK clk} {
    set pins [get_pins -quiet $inst/$name]
    if {[llength $pins]} {
      return [format %.1f [get_property [lindex $pins 0] arrival_min_rise]]
    }
  }
  return "-"
}

proc kind_of_source {pin} {
  if {$pin eq ""} {
    return "none"
  }
  if {[is_port $pin]} {
    return "input port"
  }
  set master [[$pin getInst] getMaster]
  if {[$master isBlock]} {
    return "memory"
  }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    return "register"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate"
  }
  return "logic"
}

proc kind_of_sink {pin} {
  if {[is_port $pin]} {
    return "output port"
  }
  set inst [$pin getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "memory input"
  }
  set name [[$pin getMTerm] getName]
  if {[string match SDFH* [$master getName]]} {
    return [expr {$name eq "SI" ? "scan input" : ($name eq "SE" ? "scan enable" : "register input")}]
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enable"
  }
  return "logic input"
}

set table [open $::env(GROUPS_OUT) w]
puts $table "buffer\tmaster\tarea_um2\tgroup\tsource\tsink\tsame_leaf\tslack\tstartpoint\tendpoint\tlaunch_clock\tcapture_clock"
set groups {}
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set source [source_of [[$inst findITerm A] getNet]]
  set sinks [sinks_of [[$inst findITerm Y] getNet]]

  # the group takes the first sink that is not logic
  set sink ""
  foreach candidate $sinks {
    if {[kind_of_sink $candidate] ne "logic input"} {
      set sink $candidate
      break
    }
  }
  if {$sink eq "" && [llength $sinks]} {
    set sink [lindex $sinks 0]
  }
  set sink_kind [expr {$sink eq "" ? "none" : [kind_of_sink $sink]}]
  set source_kind [kind_of_source $source]
  set group "$source_kind to $sink_kind"

  # same clock leaf at both ends, for register paths
  set same "-"
  if {$source_kind eq "register" && $sink ne "" && ![is_port $sink]} {
    set from [clock_leaf [$source getInst]]
    set to [clock_leaf [$sink getInst]]
    if {$from ne "" && $to ne ""} {
      set same [expr {$from eq $to ? "yes" : "no"}]
    }
  }
  dict incr groups $group
  dict update groups "$group area" value {
    set value [expr {([info exists value] ? $value : 0.0) + $area}]
  }
  set source_name [expr {$source eq "" ? "-" : ([is_port $source] ? [$source getName] : "[[$source getInst] getName]/[[$source getMTerm] getName]")}]
  set sink_name [expr {$sink eq "" ? "-" : ([is_port $sink] ? [$sink getName] : "[[$sink getInst] getName]/[[$sink getMTerm] getName]")}]
  set timing [list - - - - -]
  if {$timed} {
    set ends [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set timing [list [format %.1f [get_property $end slack]] $start $finish [clock_arrival $start] \
        [clock_arrival $finish]]
    }
  }
  puts $table [join [list [$inst getName] [$master getName] [format %.4f $area] $group $source_name $sink_name $same \
    {*}$timing] \t]
}
close $table

set total 0
set total_area 0.0
dict for {key value} $groups {
  if {[string match "* area" $key]} {
    continue
  }
  set area [dict get $groups "$key area"]
  puts [format "%-40s %6d buffers %9.2f um2" $key $value $area]
  incr total $value
  set total_area [expr {$total_area + $area}]
}
puts [format "%-40s %6d buffers %9.2f um2" total $total $total_area]
