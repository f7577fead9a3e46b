# Macro placement of the pool

source flow/eba_pool/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_llx core_lly core_urx core_ury
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]

# macros by master; bank and lane from the instance name
set data_macros {}
set check_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend data_macros $inst }
    fakeram7_256x32 { lappend check_macros $inst }
  }
}
if {[llength $data_macros] != 8 || [llength $check_macros] != 1} {
  utl::error FLW 910 "expected 8 fakeram7_128x64 and 1 fakeram7_256x32, found [llength $data_macros] and [llength $check_macros]"
}

set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
lassign [column_extent] column_bottom column_top

# Bank 0 stands on the west edge, mirrored so that its pins face east, and
# bank 1 on the east edge with its pins facing west. Lane l of both banks sits
# in row l, lane 0 to the south, so each lane's bank mux lies between its two
# macros.
set bank_x(0) $core_llx
set bank_x(1) [snap [expr {$core_urx - $data_width}] $core_llx $site_width]
set bank_orient(0) MY
set bank_orient(1) R0

foreach inst $data_macros {
  set name [$inst getName]
  if {![regexp {bank\D*([0-9]+)} $name -> bank] || ![regexp {lane\D*([0-9]+)} $name -> lane]} {
    utl::error FLW 911 "no bank and lane in the macro name $name"
  }
  set y [expr {$column_bottom + $lane * [lane_pitch]}]
  place_macro -macro_name $name -location [list $bank_x($bank) $y] -orientation $bank_orient($bank) -exact
}

# check macro at the centre, pins west into the lane logic
set check [lindex $check_macros 0]
set check_master [$check getMaster]
set check_width [expr {[$check_master getWidth] / double($dbu)}]
set check_height [expr {[$check_master getHeight] / double($dbu)}]
set check_x [snap [expr {($core_llx + $core_urx - $check_width) / 2}] $core_llx $site_width]
set check_y [snap_to_tracks [expr {($core_lly + $core_ury - $check_height) / 2}] $check_master]
place_macro -macro_name [$check getName] -location [list $check_x $check_y] -orientation R0 -exact

# fixed, and logged
foreach inst [concat $data_macros $check_macros] {
  $inst setPlacementStatus FIRM
  utl::info FLW 912 "[$inst getName] at [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] [$inst getOrient]"
}
