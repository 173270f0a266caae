# Wire values for the layout's estimates
#
# The platform takes clock wires at its signal average (about 51 ohm/um);
# the tree is routed from M4 up and its trunks on M5, which has 19 ohm/um,
# so clock nets are estimated as M5.

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
