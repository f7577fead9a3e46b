# eba_top macro placement: four pools in a row to the east, the memory column at the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Pools go on a grid of 0.432 um across (M5 tracks and sites) and 2.16 um up (rows and M4
# tracks), so that their pins and supply straps meet the top's tracks.
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# pools
# u_pool3 stands against the east edge of the core and the others follow westwards, a channel
# apart; the rest of the core to the west is the west end. The pools stand the south band's
# height above the core's south edge, and the north band takes the rest.
set channel $::env(TOP_CHANNEL)
set band_south $::env(TOP_BAND_SOUTH)
set band_north $::env(TOP_BAND_NORTH)
set pools [instances_of eba_pool]
lassign [size_of [lindex $pools 0]] pool_width pool_height
set pool_y [snap [expr {$core_bottom + $band_south}] 2.16]
set x [expr {floor(($core_right - $pool_width) / 0.432) * 0.432}]
set pool_boxes {}
foreach pool [lreverse $pools] {
  place_macro -macro_name [$pool getName] -location [list $x $pool_y] -orientation R0 -exact
  set pool_boxes [linsert $pool_boxes 0 [list $x [format %.3f [expr {$x + $pool_width}]]]]
  set x [format %.3f [snap [expr {$x - $pool_width - $channel}] 0.432]]
}
set west_end [expr {[lindex $pool_boxes 0 0] - $core_left}]
puts "floorplan: pools at $pool_boxes, west end [format %.2f $west_end] um, south band\
  [format %.2f [expr {$pool_y - $core_bottom}]] um, north band [format %.2f [expr {$core_top - $pool_y - $pool_height}]] um"
if {$pool_y + $pool_height > $core_top - $band_north + 1.0 || $west_end < $::env(TOP_WEST_END) - 2.0} {
  error "floorplan: the pools do not fit the core with their bands and the west end"
}

# channels
# No cells go between the pools, where the top's wires cross on M6 and M7; the rows there are
# also cut by the macros' row halo.
foreach west_pool [lrange $pool_boxes 0 end-1] east_pool [lrange $pool_boxes 1 end] {
  set gap [expr {[lindex $east_pool 0] - [lindex $west_pool 1]}]
  if {$gap > 12.0} {
    error "floorplan: a channel of [format %.2f $gap] um between pools is wider than 12 um"
  }
  create_blockage -region [list [lindex $west_pool 1] $pool_y [lindex $east_pool 0] [expr {$pool_y + $pool_height}]]
}

# memory column
# Against the west edge, pins facing east to the control logic: the per-peer table at the north,
# next to the credit return pins, then the two descriptor macros.
set memories [concat [instances_of fakeregfile_128x64] [instances_of fakeram7_256x34]]
set column_height 0.0
foreach memory $memories {
  set column_height [expr {$column_height + [lindex [size_of $memory] 1]}]
}
set gap [expr {($core_top - $core_bottom - $column_height) / ([llength $memories] - 1)}]
set y $core_top
foreach memory $memories {
  lassign [size_of $memory] width height
  set y [expr {$y - $height}]
  place_macro -macro_name [$memory getName] -orientation MY \
    -location [list [expr {ceil($core_left / 0.054) * 0.054}] [expr {floor($y / 0.27) * 0.27}]]
  set y [expr {$y - $gap}]
}
