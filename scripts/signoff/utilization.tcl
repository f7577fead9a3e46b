# Utilization of the pool's core: standard cells with taps, and macros, from its DEF
set target 52.0
set tolerance 1.0

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "ok    $text"
  } else {
    incr ::failed
    puts "FAIL  $text"
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

foreach name [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)]] {
  if {![file isfile $name]} {
    verdict 0 "$name: missing"
    finish
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Fillers take no part; every other instance is a cell, a tap or a macro.
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set count [dict create cells 0 taps 0 macros 0 fillers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isFiller]} {
    dict incr count fillers
    continue
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set kind taps
  } else {
    set kind cells
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
foreach kind {cells taps macros} {
  verdict [expr {[dict get $count $kind] > 0}] [format "%s: %d instances, %.1f um2" \
    $kind [dict get $count $kind] [dict get $area $kind]]
}
verdict [expr {$core_area > 0}] [format "core %.2f x %.2f um, %.1f um2 (%d fillers left out)" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area [dict get $count fillers]]

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0.0}]
verdict [expr {abs($utilization - $target) <= $tolerance}] \
  [format "utilization %.2f%% (%.1f of %.1f um2), target %.0f%% within %.0f" \
    $utilization $used $core_area $target $tolerance]
finish
