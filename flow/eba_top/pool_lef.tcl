# Copy of the pool's LEF for the top, with its obstructions cut back to the block's size.
# The pool's clock pin reaches 0.1 um past its north edge, and the abstract's obstructions
# follow it there, over every other pin on that edge, so the router finds no way into them.
# Run as: tclsh pool_lef.tcl IN.lef OUT.lef

lassign $argv source_lef copy_lef
set source [open $source_lef]
set lines [split [read $source] \n]
close $source

set width 0
set height 0
set in_obstruction 0
set clipped 0
set result {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> head x1 y1 x2 y2]} {
    set box [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    if {$box ne [list $x1 $y1 $x2 $y2]} {
      incr clipped
    }
    set line "$head[join $box { }] ;"
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  lappend result $line
}

set copy [open $copy_lef w]
puts -nonewline $copy [join $result \n]
close $copy
puts "pool LEF: $clipped obstruction rectangles cut back to $width by $height"
