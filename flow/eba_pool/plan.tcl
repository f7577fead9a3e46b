# Positions that the macro and pin placement share

# position on the placement grid, counted from an origin
proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# core box in microns: llx lly urx ury
proc core_box {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]
}

# bottom and top of the macro columns: four data macros, centred on the core
# and on the row grid
proc column_extent {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
  set height [expr {4 * [[$db findMaster fakeram7_128x64] getHeight] / $dbu}]
  lassign [core_box] llx lly urx ury
  set bottom [snap [expr {($lly + $ury - $height) / 2}] $lly $row_height]
  list $bottom [expr {$bottom + $height}]
}
