# Wire values: the kit's up to M7, and M8 and M9 for the supply mesh
#
# The kit stops at M7. A minimum-width M8 or M9 wire is taken at 8 ohm/um,
# the 12.5 ohm/um of M7 scaled by the 1.25 times larger width and thickness,
# and at the capacitance of M7. Only the grid analysis uses them, because no
# signal is routed above M7.

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.0E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.0E-03 -capacitance 1.47030E-01

# Clock nets as M5, where the tree's trunks run
set_wire_rc -clock -layer M5
