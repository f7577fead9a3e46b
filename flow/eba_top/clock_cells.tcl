# Buffers, inverters and clock gates of the tree behind a clock port
proc clock_tree_cells {port} {
  set block [ord::get_db_block]
  set cells {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|CLKBUF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}
