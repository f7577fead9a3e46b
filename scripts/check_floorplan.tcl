# Floorplan and scan targets of the placed pool and its settings (openroad)

set utilization_target 52.0
set utilization_tolerance 1.0
set chain_count 2
set top_routing_layer M5

set failures 0
set passes 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "ok    $text"
  } else {
    incr ::failures
    puts "FAIL  $text"
  }
}

# settings, as the flow reads them
set settings [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  if {![dict exists $::settings $name]} {
    check 0 "setting $name is given"
    return ""
  }
  dict get $::settings $name
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  expr {$value / $::dbu}
}

proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 99
  }
  $layer getRoutingLevel
}

# routing layers
set top_level [level $top_routing_layer]
check {[setting MAX_ROUTING_LAYER] eq $top_routing_layer} "signals route up to $top_routing_layer"
foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  set layer [setting $name]
  check {[level $layer] >= 1 && [level $layer] <= $top_level} "$name $layer lies within M1 to $top_routing_layer"
}
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[level $layer] > $top_level} {
        lappend high_pins [$bterm getName]
      }
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      }
    }
  }
}
check {![llength $high_pins]} "no pin above $top_routing_layer ([llength $high_pins] found)"
check {[dict keys $supply_layers] eq $top_routing_layer} "supply pins on $top_routing_layer alone ([dict keys $supply_layers])"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "no supply wire above $top_routing_layer ($high_wires found)"

# outline and utilization
lassign [setting CORE_AREA] core_llx core_lly core_urx core_ury
set die [$block getDieArea]
lassign [setting DIE_AREA] die_llx die_lly die_urx die_ury
check {abs([um [$die xMax]] - $die_urx) < 0.001 && abs([um [$die yMax]] - $die_ury) < 0.001} \
  "die of the layout is the settings' die ($die_urx x $die_ury um)"
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
check {abs($utilization - $utilization_target) <= $utilization_tolerance} \
  [format "utilization %.1f%% of the core (target %.0f%% within %.0f)" $utilization $utilization_target $utilization_tolerance]

# keep-outs: no cell within the halo of a macro
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
check {$halo_x >= 1.0 && $halo_y >= 1.0} "macro halos of at least 1 um ($halo_x, $halo_y)"
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set llx [expr {[um [$box xMin]] - $halo_x}]
  set lly [expr {[um [$box yMin]] - $halo_y}]
  set urx [expr {[um [$box xMax]] + $halo_x}]
  set ury [expr {[um [$box yMax]] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[um [$cell xMax]] > $llx + 0.001 && [um [$cell xMin]] < $urx - 0.001 &&
        [um [$cell yMax]] > $lly + 0.001 && [um [$cell yMin]] < $ury - 0.001} {
      lappend intruders [$inst getName]
    }
  }
}
check {![llength $intruders]} "no cell inside a macro keep-out ([llength $intruders] found: [lrange $intruders 0 2])"

# macros: columns, orientation, grid
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
proc on_grid {value origin step} {
  set steps [expr {($value - $origin) / $step}]
  expr {abs($steps - round($steps)) < 1e-3}
}
set lanes {}
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set orient [$macro getOrient]
  check {[on_grid $x $core_llx $site_width] && [on_grid $y $core_lly $row_height]} "$name on the placement grid"
  if {$master eq "fakeram7_128x64"} {
    if {![regexp {bank\D*([0-9]+)} $name -> bank] || ![regexp {lane\D*([0-9]+)} $name -> lane]} {
      check 0 "$name names its bank and lane"
      continue
    }
    if {$bank == 0} {
      check {$orient eq "MY" && abs($x - $core_llx) < $site_width} "$name on the west edge, mirrored, pins east ($orient)"
    } else {
      check {$orient eq "R0" && abs([um [$box xMax]] - $core_urx) < $site_width} "$name on the east edge, pins west ($orient)"
    }
    dict set lanes $bank $lane $y
  } elseif {$master eq "fakeram7_256x32"} {
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    check {$orient eq "R0" && abs($centre - ($core_llx + $core_urx) / 2) < 1.0} "$name at the centre, pins west ($orient)"
  }
}
foreach bank {0 1} {
  set order [lmap lane {0 1 2 3} {dict get $lanes $bank $lane}]
  check {$order eq [lsort -real $order]} "bank $bank lanes 0 to 3 from south to north"
}
check {[dict get $lanes 0] eq [dict get $lanes 1]} "each lane's two macros level with each other"

# pin sides
set sides {
  wr_* top rsp_* bottom rd_* top st_* top cfg_* top core_clk top
  rst_n left scan_en left scan_in* left scan_out* left
}
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
foreach {pattern side} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] eq "SIGNAL"} {
      incr count
      if {[side_of $bterm] ne $side} {
        lappend wrong [$bterm getName]
      }
    }
  }
  check {$count > 0 && ![llength $wrong]} "$pattern on the $side edge ($count pins, [llength $wrong] elsewhere)"
}
set clock [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [um [expr {([$clock xMin] + [$clock xMax]) / 2}]]
check {abs($clock_x - [um [$die xMax]] / 2) < 1.0} "core_clk at the middle of the north edge ($clock_x um)"

# scan: loads and drivers seen through buffers and inverters; loads come as
# {pin iterm} or {port bterm}
proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[loads_of [$pin getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
# the net at the head of a chain of repeaters, and the inverters on the way
proc root_of {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return [list $net $inversions]
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain [llength [lmap inst $cells {
  expr {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
check {$plain == 0 && [dict size $scan_flops] > 0} "every flop is a scan flop ([dict size $scan_flops] scan, $plain plain)"

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$length <= [dict size $scan_flops]} {
    set next {}
    foreach load [loads_of $net] {
      lassign $load kind object
      if {$kind eq "port"} {
        if {[$object getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    dict incr scan_flops [$flop getName]
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  check {$ended} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
  check {![string match {*sync*\[0\]*} $last]} "chain $chain does not end on a synchronizer's first stage"
  lappend lengths $length
}
set unchained [llength [dict filter $scan_flops value 0]]
set twice [llength [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
check {$unchained == 0 && $twice == 0} "every scan flop in one chain ($unchained in none, $twice in several)"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced ($lengths)"

# scan_en: a buffer tree from the port to every scan enable, clock gates included
set enable_port [[$block findBTerm scan_en] getNet]
set port_loads [llength [$enable_port getITerms]]
set first [lindex [$enable_port getITerms] 0]
check {$port_loads == 1 && [is_repeater [$first getInst]]} "scan_en drives a single buffer at its port"
set strays {}
set gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[string match ICG* $master]} {
      incr gates
    }
    lassign [root_of [[$inst findITerm SE] getNet]] root inversions
    if {$root ne $enable_port || $inversions % 2} {
      lappend strays [$inst getName]
    }
  }
}
check {$gates > 0} "clock gates present ($gates)"
check {![llength $strays]} "every scan flop and clock gate takes scan_en, uninverted, through buffers alone ([llength $strays] not)"

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
