# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has only QN, as DFFHQN has, so D, CLK and QN keep their nets and the
# register keeps its name. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# every flop must have been swapped
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  utl::error FLW 901 "flops without a scan version: [join [lrange $left 0 9] {, }]"
}

# clock gates take scan_en on their test enable
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 902 "clock gate [$inst getName] has no scan_en on SE"
  }
}

utl::info FLW 903 "scan flops swapped in: $swapped"
