# Pin placement of the grade's pool
# The grade keeps the pin order of release 1.1, so every signal pin stands where the routed pool
# of 1.1 has it (pin_places.txt). The pin placer of the flow otherwise orders the pins within their
# groups by the grade's own netlist, and it moved 575 of 658 pins in run F-1.

source flow/eba_pool/pins.tcl

set places [open flow/eba_pool-1ghz/pin_places.txt]
set lines [split [read $places] \n]
close $places

foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge order pin layer x y
  if {$pin eq "core_clk"} {
    continue
  }
  if {$layer eq "M5"} {
    set size {0.024 0.084}
  } else {
    set size {0.084 0.024}
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
}
