# Wire values for estimates: the platform's, with clock wires as M5
# The platform takes clock wires at 51 ohm/um, nearly three times M5's 19, and
# the tree then comes out longer than its routes.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
