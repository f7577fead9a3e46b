# before the clock tree
# The memories come off core_clk while the tree is built, or the tree builder
# gives them a tree of their own that is balanced apart from the registers'.
# The step after the tree hangs them on the register tree.
set block [ord::get_db_block]
set ::pool_memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::pool_memories [$inst getName]
  $pin disconnect
}
utl::info FLW 930 "memory clock pins taken off core_clk: [llength $::pool_memories]"
