# The patch as the netlist update carries it into the routed top, before any placement: the
# cells it adds and removes, by master
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
source $::env(ECO_TOOL_TCL)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
eco_take_netlist $::env(ECO_NETLIST)
set after [dict create]
foreach inst [$block getInsts] {
  dict set after [$inst getName] [[$inst getMaster] getName]
}

set report [open $::env(ECO_PATCH_REPORT) w]
foreach {title from to} [list added $after $before removed $before $after] {
  set masters [dict create]
  set names {}
  dict for {name master} $from {
    if {![dict exists $to $name]} {
      dict incr masters $master
      lappend names $name
    }
  }
  puts $report "cells $title: [llength $names]"
  foreach master [lsort [dict keys $masters]] {
    puts $report "  $master [dict get $masters $master]"
  }
  puts $report "names $title: [lsort -dictionary $names]"
}
close $report
