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

# distance from one data macro's foot to the next one's in a column
# The macros stand eight rows (2.16 um) apart. Abutted, the wire into the
# lowest pin of the upper macro ran 48 nm from the lower one's M4 obstruction,
# which breaks M4 spacing; eight rows is the least gap that keeps the upper
# macro's pins on the M4 tracks.
proc lane_pitch {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  expr {([[[ord::get_db] findMaster fakeram7_128x64] getHeight] + 8 * $row_height) / $dbu}
}

# bottom and top of the macro columns: four data macros, centred on the core,
# on the row grid and with their pins on the tracks
proc column_extent {} {
  set master [[ord::get_db] findMaster fakeram7_128x64]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [expr {3 * [lane_pitch] + [$master getHeight] / $dbu}]
  lassign [core_box] llx lly urx ury
  set bottom [snap_to_tracks [expr {($lly + $ury - $height) / 2}] $master]
  list $bottom [expr {$bottom + $height}]
}

# Row position nearest to value at which the master's M4 pins lie on M4
# tracks. The memories' pins sit on a 48 nm grid, and off the tracks the
# router finds no way into them.
proc snap_to_tracks {value master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [core_box] llx lly urx ury
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
  set pin_y ""
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set base [expr {round([snap $value $lly [expr {$row_height / double($dbu)}]] * $dbu)}]
  foreach rows {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
    set y [expr {$base + $rows * $row_height}]
    if {($y + $pin_y - $origin) % $step == 0} {
      return [expr {$y / double($dbu)}]
    }
  }
  utl::error FLW 913 "no row puts the pins of [$master getName] on the M4 tracks"
}
