# Channels and the south strip for buffers alone, during detailed placement
#
# Repair puts buffers on the long wires that run down the channels, such as
# l2_up, and the L2 port buffers stand in the strip under the slices. The
# channels, the strip and the side margins below the band become a fence that
# holds exactly those buffers, so legalization can't spill band logic into
# them. Any other cell below the band moves up into its first row first.
# place_repair.tcl runs this again for the buffers of its own repair, and
# place_guides_release.tcl takes the fence off.

set block [ord::get_db_block]
set core [$block getCoreArea]

# Band: the rows above the slices that run over the whole row of them (the
# south strip's rows run as wide, below)
set band_bottom [$core yMax]
set slice_width [[[$block findInst u_slice0] getBBox] dx]
set slice_top [[[$block findInst u_slice0] getBBox] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] > $slice_width && [$box yMin] >= $slice_top } {
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
  }
}

set fence [$block findRegion frg_guide_channels]
if { $fence eq "NULL" } {
  set fence [odb::dbRegion_create $block frg_guide_channels]
  odb::dbBox_create $fence [$core xMin] [$core yMin] [$core xMax] $band_bottom
}

# Slices west to east, and the middle of each channel between them
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend slices [$inst getBBox]
  }
}
set slices [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slices]
set strip_top [[lindex $slices 0] yMin]
set channels {}
for { set index 1 } { $index < [llength $slices] } { incr index } {
  lappend channels [expr {([[lindex $slices [expr {$index - 1}]] xMax] + [[lindex $slices $index] xMin]) / 2}]
}

# A buffer on top of a slice goes to the nearer of the band and the nearest
# channel: repeaters under the band's edge go up, those of a wire that runs
# down to the south edge go sideways.
set held 0
set lifted 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y >= $band_bottom } {
    continue
  }
  set buffer [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
  # The south strip holds the L2 port buffers, hold buffers on those wires
  # and the ties of the reserved bits, right above their pins
  if { $y < $strip_top && ($buffer || [regexp {^TIE} [[$inst getMaster] getName]]) } {
    $fence addInst $inst
    incr held
    continue
  }
  set over_slice ""
  foreach box $slices {
    if { $x >= [$box xMin] && $x < [$box xMax] } {
      set over_slice $box
    }
  }
  if { $buffer && $over_slice ne "" } {
    set channel [lindex $channels 0]
    foreach middle $channels {
      if { abs($middle - $x) < abs($channel - $x) } {
        set channel $middle
      }
    }
    if { abs($channel - $x) < $band_bottom - $y } {
      $inst setLocation $channel $y
      set over_slice ""
    }
  }
  if { $buffer && $over_slice eq "" } {
    $fence addInst $inst
    incr held
  } else {
    $inst setLocation $x $band_bottom
    incr lifted
  }
}
utl::info FLW 966 "Channels hold $held buffers, $lifted other cells lifted into the band."
