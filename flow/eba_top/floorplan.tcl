# eba_top floorplan: pins by edge and scan flops in place of plain ones

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

# Spreads ports evenly over one stretch of an edge, in the order given.
proc place_edge_pins {ports layer edge from to} {
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set count [llength $ports]
  set step [expr {($to - $from) / max($count, 1)}]
  set at [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      top    { set location [list $at $die_height] }
      bottom { set location [list $at 0] }
      left   { set location [list 0 $at] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]
}

# north edge: the clock at the middle, ingress on either side of it, credit return over the west end
# The beats' pins spread over 96 um each side of the centre. Within 64 um the bands next to the
# pins overflowed the global routes.
set span $::env(TOP_BEAT_PIN_SPAN)
set centre [expr {double([$die xMax]) / $dbu / 2}]
set west_end_right [expr {double([[$block getCoreArea] xMin]) / $dbu + $::env(TOP_WEST_END)}]
set ingress [port_names {ing_valid ing_last ing_peer* ing_tag* ing_len* ing_ready ing_data*}]
set half [expr {[llength $ingress] / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary
place_edge_pins [lrange $ingress 0 $half-1] M5 top [expr {$centre - $span}] [expr {$centre - 1}]
place_edge_pins [lrange $ingress $half end] M5 top [expr {$centre + 1}] [expr {$centre + $span}]
place_edge_pins [port_names crd_*] M5 top 15 [expr {$west_end_right - 5}]

# south edge: egress at the middle
set egress [port_names {egr_valid egr_ready egr_last egr_evict egr_ecc_err egr_slot* egr_peer* egr_tag* egr_len* egr_epoch* egr_data*}]
place_edge_pins $egress M5 bottom [expr {$centre - $span}] [expr {$centre + $span}]

# West edge, north to south: releases, notices, core reset and scan, register port, fabric clock and reset.
# M6 passes over the memory column that stands against this edge.
set west [concat \
  [port_names rel_*] \
  [port_names ntf_*] \
  [port_names core_rst_n] \
  [port_names scan_en] \
  [port_names {scan_in* scan_out*}] \
  [port_names ahb_*] \
  [port_names {fabric_clk fabric_rst_n}]]
place_edge_pins [lreverse $west] M6 left 4 [expr {$die_height - 4}]

# scan flops
# Every flop becomes its scan twin now, with scan_en on its enable, so that placement sees that
# load; the chains are stitched by location after global placement.
source [file join [file dirname [info script]] ../scripts/scan_swap.tcl]
