# after the floorplan: scan flops in place of the plain ones
source flow/scripts/scan_swap.tcl
