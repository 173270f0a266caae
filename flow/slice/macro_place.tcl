# Reorder-buffer and tag-state SRAMs of frg_slice
#
# The eight reorder-buffer macros form two columns of two pairs, pairs 0 and
# 1 in the west column and pairs 2 and 3 in the east, with pairs 0 and 2 at
# the bottom. The west column is mirrored so that both columns turn their
# pins to the channel between them. The two tag-state macros stand in a third
# column on the east edge, pins to the west, level with the bottom of the
# reorder buffer. Below the macros a strip along the south edge is left for
# ingress, the response queue and the response register, beside the L2 pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc sram_instance { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "fakeram7_128x64" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one fakeram7_128x64 matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Signal pins of the master, on its west or east edge
proc pin_edge { master } {
  set left 0
  set right 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    if { [$box xMin] == 0 } {
      incr left
    } elseif { [$box xMax] == [$master getWidth] } {
      incr right
    }
  }
  if { $left > 0 && $right == 0 } {
    return west
  } elseif { $right > 0 && $left == 0 } {
    return east
  }
  utl::error FLW 902 "[$master getName] has pins on both side edges."
}

proc microns { x y } {
  return [list [format %.3f $x] [format %.3f $y]]
}

proc facing { master side } {
  if { [pin_edge $master] eq $side } {
    return R0
  }
  return MY
}

set sample [sram_instance *u_rob_ram0*]
set master [$sample getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Rows are 0.27 um and M4 tracks 0.048 um. Bottom edges on multiples of
# 2.16 um from the die origin keep every pin on an M4 track and every macro
# edge on a row boundary. R0 and MY leave the pin heights unchanged. Channel
# widths are multiples of 0.108 um, two sites and three M1 tracks.
set grid_y 2.16
set grid_x 0.108

# Channels: rows under 14 um beside a macro can be left without taps, so the
# tag channel, which serves two macros, keeps 14 um between the row halos.
# The central channel serves eight and takes the rest of the width.
set least_row 14.0
set halo $::env(MACRO_ROWS_HALO_X)
set free_width [expr {$core_urx - $core_llx - 3 * $macro_width}]
set tag_channel [expr {ceil(($least_row + 2 * $halo) / $grid_x) * $grid_x}]
set central_channel [expr {floor(($free_width - $tag_channel) / $grid_x) * $grid_x}]

# The south units hold about a sixth of the logic
set south_share 0.15
set base_y [expr {$core_lly + $south_share * ($core_ury - $core_lly)}]
set base_y [expr {ceil($base_y / $grid_y) * $grid_y}]

# Stacked macros keep one grid step apart: the lowest pins sit 48 nm above
# the bottom edge, and an abutting macro below leaves their wires no spacing.
set stack_gap $grid_y
set stack_pitch [expr {$macro_height + $stack_gap}]

set west_x $core_llx
set east_x [expr {$core_llx + $macro_width + $central_channel}]
set tag_x [expr {$core_urx - $macro_width}]

# Reorder buffer: macros 2k and 2k+1 hold the low and high halves of pair
# k's flits. Pairs 0 and 1 stack on the west side (macros 0 to 3, south to
# north), pairs 2 and 3 on the east side (macros 4 to 7). Below, bank is
# the side and word the place in its stack.
for { set index 0 } { $index < 8 } { incr index } {
  set bank [expr {$index / 4}]
  set word [expr {$index % 4}]
  set inst [sram_instance "*u_rob_ram$index*"]
  if { $bank == 0 } {
    set x $west_x
    set orient [facing $master east]
  } else {
    set x $east_x
    set orient [facing $master west]
  }
  set y [expr {$base_y + $word * $stack_pitch}]
  place_macro -macro_name [$inst getName] -location [microns $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Tag state, bank = tag bit 0
for { set bank 0 } { $bank < 2 } { incr bank } {
  set inst [sram_instance "*u_tag_ram$bank*"]
  set y [expr {$base_y + $bank * $stack_pitch}]
  place_macro -macro_name [$inst getName] -location [microns $tag_x $y] \
    -orientation [facing $master west] -exact
  $inst setPlacementStatus FIRM
}
