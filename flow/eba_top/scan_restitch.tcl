# eba_top scan chains in clock tree order
# In T-9, hops between leaves of the tree took 56% of the hold buffers. Chains 0 to 7 are
# restitched from where they leave their pool, chain 8 from its scan input.

source [file join [file dirname [info script]] ../scripts/scan_restitch.tcl]

set block [ord::get_db_block]

# entry net of each chain's top stretch
set pools {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eba_pool"} {
    lappend pools [list [$inst getName] $inst]
  }
}
set pools [lmap entry [lsort -dictionary -index 0 $pools] { lindex $entry 1 }]
set entries {}
for {set chain 0} {$chain < 8} {incr chain} {
  set pool [lindex $pools [expr {$chain / 2}]]
  lappend entries [list $chain [[$pool findITerm scan_out\[[expr {$chain % 2}]\]] getNet]]
}
lappend entries [list 8 [[$block findBTerm scan_in\[8\]] getNet]]

set orders [restitch_scan_chains $block $entries]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain order} $orders {
  puts $report "chain $chain: scan_in\[$chain\]"
  if {$chain < 8} {
    puts $report "[[lindex $pools [expr {$chain / 2}]] getName] chain [expr {$chain % 2}]"
  }
  foreach inst $order {
    puts $report [$inst getName]
  }
  puts $report "scan_out\[$chain\]"
}
close $report
