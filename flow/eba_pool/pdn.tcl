# Power grid of the pool

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, and M5 straps that are the pool's supply pins
# The straps stand 2.7 um apart. At 5.4 um the memories' M4 supply bars met
# too few of them, and sign-off read 0.53% of static drop inside a memory
# against the pool's 0.5%. At the top, each strap takes 2.7 mA from the
# stacked vias of the top's grid, and at 0.12 um its one column of cuts and
# its own resistance held the top's drop at 2.2% or more; at 0.216 um the
# stacks have two columns.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The macros' own M4 supply bars join the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram7_256x32} -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid macros -layers {M4 M5}
