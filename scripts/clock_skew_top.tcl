# Core-clock skew across the hierarchy at one corner: the top's registers and memories, and the
# registers inside each pool, whose clock tree the pool's timing view gives as its earliest and
# latest latency behind the clock pin. Fails above SKEW_LIMIT_PS.
#
# Each sink counts at the midpoint of its early and late arrival, as the port budgets do. The
# view's latencies carry the pool's own derates of 0.95 and 1.05, which are taken off again.
#
# Settings from the environment: SKEW_CORNER, SKEW_LEFS, SKEW_LIBS (the corner's, the pool's view
# last), SKEW_DEF, SKEW_SDC, SKEW_SPEF (optional; else wires are estimated from the placement,
# clock wires on M5, where the tree is routed),
# PLATFORM_DIR and SKEW_LIMIT_PS.

set clock core_clk
set pool_master eba_pool
set limit $::env(SKEW_LIMIT_PS)
set pool_derate_early 0.95
set pool_derate_late 1.05

foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Latency tables of the pool's clock pin: {index values} for the earliest and latest register.
proc pool_latency_tables {lib_file master} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "cell (\"$master\")" $text]
  if {$start < 0} {
    set start [string first "cell ($master)" $text]
  }
  set tables {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0} {
      error "no ${kind}_clock_tree_path in $lib_file"
    }
    regexp -start $at {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values
    dict set tables $kind [list [dict get $templates $template] [split $values ,]]
  }
  return $tables
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $index $i+1] || $i == $last - 1} {
      set x0 [lindex $index $i]
      set x1 [lindex $index $i+1]
      set y0 [lindex $values $i]
      set y1 [lindex $values $i+1]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# early and late arrival of the rising clock at a pin, in ps
proc arrival_at {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set pool_tables [pool_latency_tables [lindex $::env(SKEW_LIBS) end] $pool_master]
set sinks {}
set groups {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set arrival [arrival_at $pin $clock]
  if {$arrival eq ""} {
    continue
  }
  lassign $arrival early late
  set middle [expr {($early + $late) / 2.0}]
  set cell [get_property [$pin instance] ref_name]
  if {$cell eq $pool_master} {
    set slew [get_property $pin slew_max_rise]
    set first [expr {[interpolate [dict get $pool_tables min] $slew] / $pool_derate_early}]
    set last [expr {[interpolate [dict get $pool_tables max] $slew] / $pool_derate_late}]
    set name [get_full_name [$pin instance]]
    lappend sinks [list [expr {$middle + $first}] "$name earliest register"]
    lappend sinks [list [expr {$middle + $last}] "$name latest register"]
    puts [format "pool %-20s pin %6.1f ps, registers %6.1f to %6.1f ps" $name $middle \
      [expr {$middle + $first}] [expr {$middle + $last}]]
  } else {
    lappend sinks [list $middle [get_full_name $pin]]
    dict lappend groups [expr {[get_property [$pin instance] is_macro] ? "memories" : "registers"}] $middle
  }
}
dict for {group values} $groups {
  puts [format "%-9s %5d  %6.1f to %6.1f ps" $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set sorted [lsort -real -index 0 $sinks]
lassign [lindex $sorted 0] earliest earliest_sink
lassign [lindex $sorted end] latest latest_sink
set skew [expr {$latest - $earliest}]
puts [format "corner %s: %d sinks of %s, earliest %.1f ps (%s), latest %.1f ps (%s)" \
  $::env(SKEW_CORNER) [llength $sinks] $clock $earliest $earliest_sink $latest $latest_sink]
puts [format "skew across the hierarchy %.1f ps, limit %s ps" $skew $limit]
if {$skew > $limit} {
  puts "FAIL clock skew"
  exit 1
}
puts "ok clock skew"
