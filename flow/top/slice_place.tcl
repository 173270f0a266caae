# The eight slices in one row along the south edge, u_slice0 at the west end
#
# Every slice stands at R0, with its L2 pins on its south edge, above a
# strip of rows along the bottom of the core. Each slice origin lies on a 0.432 um grid from the die
# origin, which both the 0.054 um site and the 0.048 um M5 pitch divide, so
# every slice pin falls on an M5 track of the top and the L2 pins below can
# stand at exactly its x. The channels are therefore TOP_CHANNEL or a little
# wider, up to the next pitch on that grid.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "frg_slice" } {
    if { ![regexp {^u_slice([0-7])$} [$inst getName] -> index] } {
      utl::error FLW 931 "Unexpected slice instance [$inst getName]."
    }
    dict set slices $index $inst
  }
}
if { [dict size $slices] != 8 } {
  utl::error FLW 932 "Expected eight frg_slice instances, found [dict size $slices]."
}

set master [[dict get $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set grid [expr {round(0.432 * $dbu)}]
set least_channel [expr {round($::env(TOP_CHANNEL) * $dbu)}]
set pitch [expr {($slice_width + $least_channel + $grid - 1) / $grid * $grid}]
set channel [expr {$pitch - $slice_width}]
if { $channel > 12 * $dbu } {
  utl::error FLW 933 "Channels of [expr {$channel / double($dbu)}] um exceed the specification's 12 um."
}

# Row centred on the die, its west end on the grid
set row_width [expr {8 * $slice_width + 7 * $channel}]
set west [expr {([$die dx] - $row_width) / 2 / $grid * $grid}]
# The south strip of rows under the slices takes the L2 port buffers and
# any hold buffers on those wires
set strip [expr {round($::env(TOP_SOUTH_STRIP) * $dbu)}]
set south [expr {[$core yMin] + $strip}]
if { $west < [$core xMin] || $west + $row_width > [$core xMax] } {
  utl::error FLW 934 "The row of slices, [expr {$row_width / double($dbu)}] um, does not fit the core."
}

# The band above needs its full height of rows
set band_floor [expr {$south + $slice_height + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band [expr {([$core yMax] - $band_floor) / double($dbu)}]
if { $band < $::env(TOP_BAND) - 0.001 } {
  utl::error FLW 935 "The band is [format %.2f $band] um high, $::env(TOP_BAND) um planned."
}

for { set index 0 } { $index < 8 } { incr index } {
  set inst [dict get $slices $index]
  set x [expr {$west + $index * $pitch}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($south) / $dbu}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

utl::info FLW 936 [format "Slices from x %.3f um, pitch %.3f um, channels %.3f um, band %.2f um high." \
  [expr {double($west) / $dbu}] [expr {double($pitch) / $dbu}] [expr {double($channel) / $dbu}] $band]
