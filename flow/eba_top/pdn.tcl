# eba_top power grid: rails and M5 straps over the top's rows, an M8/M9 mesh over the whole die

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid, with its supply pins on the M9 straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
# Each net gets a third of M8 and of M9, and over the pools M8 runs at a finer pitch (below).
# Over the top's own rows, fine straps put a stacked via at each crossing with the M5 straps,
# whose landings took two thirds of the M6 tracks, and the routed core clock spread over 133 ps
# across the hierarchy (T-8). Straps of 2 um every 6 um left the per-peer table at the west edge
# 2.2% down (G-1). These stay under the 1 um width that needs 1 um of spacing.
add_pdn_stripe -grid top -layer M8 -width 0.96 -spacing 0.5 -pitch 2.92 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The stock via arrays above M6 stand closer than the cut spacing of V6 and V7 allows,
# and those of V8 break the GDS, so every connection up there gets a cut pitch. A stack from M5
# to M8 otherwise leaves an M6 landing as tall as the M8 strap, over M6's 640 nm limit (M6.W.2),
# so it is held to seven rows of cuts (0.56 um).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# pools
# A pool's supply pins are its M5 straps; the M8 straps reach them by stacked vias. The top's own
# straps stop 2 um short of a pool: where they ran up to its edge, the router could not reach
# the pool's M5 pins beside them without breaking spacing (T-6).
define_pdn_grid -macro -cells eba_pool -name pool -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
# A pool draws its current through the stacked vias on each of its M5 straps, so over the pools
# M8 gives every strap a stack each 1.44 um; with straps of 2 um on a 6 um pitch the top dropped
# 3.25% (VDD) and 3.69% (VSS), nearly all of it between the M8 straps and the pools (T-7). M8
# straps of 0.5 um or more need 0.5 um of spacing, so these stay just under that width. Three
# columns of cuts on a pool strap at 80 nm make the M7 landing 192 nm wide, an even multiple of
# its minimum width (M7.W.3). At 84 nm two columns fit, and the landing is 116 nm.
add_pdn_stripe -grid pool -layer M8 -width 0.48 -spacing 0.24 -pitch 1.44 -offset 0.3
add_pdn_connect -grid pool -layers {M5 M8} -cut_pitch {0.084 0.08} -max_rows 7

# The drop analysis draws each pool strap's current at its middle, so a pool's current rises along
# its centre line, 8 to 16 um from the bump rows, and only M9 carried it on from there (G-2).
# M7 straps between the pool's strap pairs join the M8 straps on the way. Few signals use M7 here.
add_pdn_stripe -grid pool -layer M7 -width 0.416 -spacing 0.684 -pitch 2.7 -offset 2.1
add_pdn_connect -grid pool -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid pool -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories
# Their supply rails are on M4. The top's M5 straps crossed the per-peer table three times a net,
# too few for its 16 mA (G-2), so each memory has finer M5 straps of its own, stacked up to M8.
define_pdn_grid -macro -cells {fakeram7_256x34 fakeregfile_128x64} -name memory -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M8} -cut_pitch {0.084 0.08} -max_rows 7
