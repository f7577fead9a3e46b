# Constraints of one mode as they stand on a level's final layout, for the hand-off.
# Settings from the environment: SDC_LIBS, SDC_DB, SDC_SPEF, SDC_SOURCE and SDC_OUT.

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# Each port budget names the register nearest the tree's mean arrival at this corner.
set clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
write_sdc -no_timestamp $::env(SDC_OUT)

# The driving cell is named without its corner's library, so that one file serves every corner.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
set file [open $::env(SDC_OUT) w]
puts -nonewline $file [regsub -all -- {-library \S+ } $text {}]
close $file
