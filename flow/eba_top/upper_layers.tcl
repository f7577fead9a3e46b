# M8 and M9 carry the supply mesh, and the platform gives them no resistance, so the drop
# analysis would stop (PSM-0021). They get the resistance of the thick upper layers, in kohm
# per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
