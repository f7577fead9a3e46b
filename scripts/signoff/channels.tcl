# Channels between the pools at the top: width, and no standard cell inside, from the top's DEF
set widest 12.0
set pool_count 4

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

# pools, west to east
set pools {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CHECK_POOL_MASTER)} {
    lappend pools [list [[$inst getBBox] xMin] $inst]
  }
}
set pools [lmap entry [lsort -integer -index 0 $pools] {lindex $entry 1}]
verdict [expr {[llength $pools] == $pool_count}] \
  "$pool_count pools of $::env(CHECK_POOL_MASTER) placed ([llength $pools] found)"
if {[llength $pools] < 2} {
  finish
}

# A channel spans the gap between two neighbours over the height that they share.
set channels {}
foreach west [lrange $pools 0 end-1] east [lrange $pools 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set box [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
               [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
  set name "[$west getName] to [$east getName]"
  set width [expr {([lindex $box 2] - [lindex $box 0]) / $dbu}]
  set height [expr {([lindex $box 3] - [lindex $box 1]) / $dbu}]
  verdict [expr {$width > 0 && $width <= $widest && $height > 0}] \
    [format "channel %s: %.2f um wide (at most %.0f), %.2f um shared height" $name $width $widest $height]
  lappend channels $name $box
}

# standard cells whose outline reaches into a channel
set inside [dict create]
foreach {name box} $channels {
  dict set inside $name {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach {name box} $channels {
    lassign $box llx lly urx ury
    if {[$cell xMax] > $llx && [$cell xMin] < $urx && [$cell yMax] > $lly && [$cell yMin] < $ury} {
      dict lappend inside $name [$inst getName]
    }
  }
}
foreach {name box} $channels {
  set found [dict get $inside $name]
  verdict [expr {[llength $found] == 0}] \
    "channel $name: [llength $found] standard cells inside[expr {[llength $found] ? " ([lrange $found 0 2])" : ""}]"
}
finish
