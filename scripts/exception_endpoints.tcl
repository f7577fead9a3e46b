# Endpoints covered by each timing exception and case analysis of one mode's constraints, on a
# level's final netlist. One session a mode. Prints one tab-separated row an exception:
#   row <mode> <line> <command> <check> <endpoints> <text>
# and ends with "done <mode> <exceptions>". An exception that covers no endpoint, a line that
# cannot be read, or a missing input ends the session with exit 1.
#
# An exception covers an endpoint when at least one path of the exception's -from, -through and
# -to ends there. Its endpoints are counted from the timing paths of the check that it leaves
# timed, one path an endpoint: a false path on hold alone is counted on the setup paths of the
# same points, a false path on setup alone on the hold paths, and a maximum delay on its own
# setup paths. A false path on both checks is counted on its setup paths while it is lifted. Case analysis is counted as the scan flops' scan data (SI) and scan enable (SE)
# inputs that it leaves with no timed path: with the scan enable constant, the flop's
# functional input is the only one selected.
#
# Inputs from the environment: EXC_LIBS, EXC_NETLIST, EXC_TOP, EXC_SDC, EXC_MODE.

set mode $::env(EXC_MODE)
set failed 0
proc fail {text} {
  puts "FAIL  $::mode: $text"
  set ::failed 1
}

foreach name [concat $::env(EXC_LIBS) $::env(EXC_NETLIST) $::env(EXC_SDC)] {
  if {![file isfile $name]} {
    puts "FAIL  $mode: $name: missing"
    exit 1
  }
}
foreach lib $::env(EXC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(EXC_NETLIST)
link_design $::env(EXC_TOP)
read_sdc $::env(EXC_SDC)

# Reset pins are timed too, as recovery and removal checks.
sta::set_recovery_removal_checks_enabled 1

# An exception's words, each evaluated at the top level, where read_sdc left the SDC's own
# variables (its port lists), so that a list of pins stays one word.
proc arguments {text} {
  return [uplevel #0 "list $text"]
}

# unique endpoints of the paths that the arguments select, for one check
# (with EXC_LIST_DIR set, their names go to <mode>_<line>.txt there)
proc endpoints_of {selection check {line ""}} {
  set paths [find_timing_paths {*}$selection -path_delay $check -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set seen [dict create]
  foreach path $paths {
    dict set seen [get_full_name [$path pin]] 1
  }
  if {$line ne "" && [info exists ::env(EXC_LIST_DIR)]} {
    set out [open [file join $::env(EXC_LIST_DIR) "${::mode}_$line.txt"] w]
    puts $out [join [lsort [dict keys $seen]] \n]
    close $out
  }
  return [dict size $seen]
}

# the exception lines, with continuation lines joined
set lines {}
set number 0
set pending ""
set start 0
set file [open $::env(EXC_SDC)]
while {[gets $file line] >= 0} {
  incr number
  if {$pending eq ""} {
    set start $number
  }
  if {[string index $line end] eq "\\"} {
    append pending [string range $line 0 end-1] " "
    continue
  }
  append pending $line
  set text [string trim $pending]
  set pending ""
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_clock_groups|set_disable_timing)\M} $text -> command]} {
    lappend lines [list $start $command $text]
  }
}
close $file

set count 0
foreach item $lines {
  lassign $item line command text
  if {[catch {arguments [string range $text [string length $command] end]} words]} {
    fail "line $line: cannot read '$text': $words"
    continue
  }
  # The functional SDC takes one of two branches on an environment switch; a line of the branch
  # that sign-off does not take is not an exception of this mode.
  if {[info exists ::env(TOP_SCAN_EN_FREE)] == 0 && [regexp {scan_en\]$} $text] && $command eq "set_false_path"} {
    puts "skip\t$mode\t$line\t$command\tbranch for the layout flow alone (TOP_SCAN_EN_FREE)"
    continue
  }
  set selection {}
  set check ""
  set value ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -from - -to - -through {
        lappend selection $word [lindex $words [incr i]]
      }
      -setup { set check setup }
      -hold { set check hold }
      -ignore_clock_latency - -rise - -fall {}
      default {
        if {$value eq ""} {
          set value $word
        } else {
          lappend value $word
        }
      }
    }
  }
  incr count
  switch -- $command {
    set_case_analysis {
      # the scan flops' scan data and scan enable inputs that it leaves with no timed path
      set total 0
      foreach input {SI SE} {
        set pins [get_pins -quiet -hierarchical */$input]
        set untimed [expr {[llength $pins] - [endpoints_of [list -to $pins] max]}]
        puts "row\t$mode\t$line\t$command\t$input inputs of scan flops and clock gates left untimed, of [llength $pins]\t$untimed\t$text"
        incr total $untimed
      }
      if {$total == 0} {
        fail "line $line: case analysis leaves no scan input untimed"
      }
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      # the check that stays timed on the same points
      if {$command eq "set_false_path"} {
        if {$check eq "hold"} {
          set timed_check max
          set label "hold (counted on setup)"
        } elseif {$check eq "setup"} {
          set timed_check min
          set label "setup (counted on hold)"
        } else {
          # A false path on both checks leaves none timed on its points, so it is lifted while
          # its setup paths are counted, and set again.
          if {[catch {unset_path_exceptions {*}$selection} message]} {
            fail "line $line: cannot lift '$text': $message"
            continue
          }
          set ends [endpoints_of $selection max $line]
          uplevel #0 $text
          if {[endpoints_of $selection max] != 0} {
            fail "line $line: the false path did not come back after its count"
            continue
          }
          puts "row\t$mode\t$line\t$command\tsetup and hold (counted on setup, lifted)\t$ends\t$text"
          if {$ends == 0} {
            fail "line $line: covers no endpoint"
          }
          continue
        }
      } elseif {$command eq "set_min_delay"} {
        set timed_check min
        set label "hold"
      } else {
        set timed_check max
        set label "setup"
      }
      set ends [endpoints_of $selection $timed_check $line]
      puts "row\t$mode\t$line\t$command\t$label\t$ends\t$text"
      if {$ends == 0} {
        fail "line $line: covers no endpoint"
      }
    }
    default {
      fail "line $line: $command is not counted by this script"
    }
  }
}
puts "done\t$mode\t$count"
exit $failed
