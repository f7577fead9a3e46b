# Constraints, placement and supplies of a placed level, one mode a session (openroad)

set failures 0
set passes 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "ok    $text"
  } else {
    incr ::failures
    puts "FAIL  $text"
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# supplies: every supply pin on its net, and each net one grid fed at its pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {![llength $loose]} "every supply pin is connected ([llength $loose] open: [lrange $loose 0 2])"
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net} message]
  check {$status == 0 && $message in {"" 1}} "$net is one grid from its pins ($message)"
}

# placement: macros inside the core, on no other macro, cells legal
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set overlaps 0
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      incr overlaps
    }
  }
  check {$inside && !$overlaps && [$macro isFixed]} "macro [$macro getName] fixed inside the die, on no other macro"
}
set status [catch {check_placement -verbose} message]
check {$status == 0} "cells and macros placed legally"

# constraints: every query in them finds something
set empty {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty "QUERY $args"
    }
    return $found
  }]
}
set sdc $::env(CHECK_SDC)
read_sdc $sdc
check {![llength $empty]} "every query of $sdc finds something ([lrange $empty 0 2])"

with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}
check {[string trim $text] eq ""} "$sdc leaves no endpoint unconstrained and no register unclocked"

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
