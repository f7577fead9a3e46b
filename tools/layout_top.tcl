# laypnr settings of the top's layout, sourced by the top's hooks at the clock tree and on the
# global routes (flow/eba_top/cts.tcl, grt_repair.tcl)

# The tree builder spends skew on timing unless -max_skew bounds it.
if {[info exists ::env(CTS_ARGS)] && [lsearch $::env(CTS_ARGS) -max_skew] < 0} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -max_skew $::env(TOP_CLOCK_MAX_SKEW)]
}

# Repair also buffers nets against crosstalk, which no limit asks for. The setting is kept in
# the database, so it holds for every later stage.
if {$::env(TOP_NOISE_CURES) == 0} {
  set_signoff_parts -noise_cures 0
}

# setup repair on failing paths alone, and the repair on the detailed routes
source [file join [file dirname [info script]] layout_repair.tcl]
