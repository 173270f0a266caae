# Setup repair before the clock tree, then legalization in the same fences
#
# The receive broadcast runs half the die from the link buffers to the
# outer slices, and the buffers that slew repair puts on it are too weak
# for the cycle. A setup repair here sizes and spaces them properly, so that
# placement timing shows the band as the clock tree will find it.

estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -close_reachable 1
repair_timing -setup -skip_pin_swap -repair_tns 100
source [file join [file dirname [info script]] place_channels.tcl]
detailed_placement
optimize_mirroring
utl::info FLW 967 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement

source [file join [file dirname [info script]] place_guides_release.tcl]
