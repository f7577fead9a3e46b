# eba_top clock tree: settings and memory clock pins ahead of the tree builder

# The platform prices clock wires at 51 ohm/um; the trunk runs on M5, which has 19.
set_wire_rc -clock -layer M5

# Settings of the place-and-route tool's own, kept with the tools.
set ::layout_repair_args {}
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# memory clock pins
# The tree builder would put the memories on one macro tree with the pools, clocked well ahead
# of the registers beside them. Their clock pins come off the clock net here and join the
# register tree once it is built (cts_repair.tcl).
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        lappend ::memory_clock_pins $iterm
        $iterm disconnect
        break
      }
    }
  }
}
utl::info FLW 940 "clock tree: [llength $::memory_clock_pins] memory clock pins held off the macro tree"
