# Floorplan figures of a saved top stage: outline, channels, band, cells and pins

read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um { value } {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set out [open $::env(FLOORPLAN_REPORT) w]
puts $out "die_um [um [$die dx]] x [um [$die dy]]"
puts $out "aspect [format %.2f [expr {double([$die dx]) / [$die dy]}]]"

# Slices and the channels between them
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set previous ""
set channels {}
foreach entry $slices {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]"
  if { $previous ne "" } {
    lappend channels [um [expr {[$box xMin] - [$previous xMax]}]]
  }
  set previous $box
}
puts $out "channels_um $channels"

# Band: the rows above the slices that run over the whole row of them (the
# south strip's rows run as wide, below)
set band_bottom [$core yMax]
set slice_width [[[lindex $slices 0 1] getBBox] dx]
set slice_top [[[lindex $slices 0 1] getBBox] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] > $slice_width && [$box yMin] >= $slice_top } {
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
  }
}
puts $out "band_um [um [expr {[$core yMax] - $band_bottom}]] from y [um $band_bottom]"

# Standard cells, where they stand
set counts [dict create cells 0 flops 0 buffers 0 taps 0 in_band 0 in_channels 0]
set area 0.0
set band_area 0.0
set channel_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $size}]
  if { [regexp {^(SDF|DFF|ASYNC)} $name] } {
    dict incr counts flops
  } elseif { [regexp {^(BUF|INV|HB)} $name] } {
    dict incr counts buffers
  }
  set box [$inst getBBox]
  if { [$box yMin] >= $band_bottom } {
    dict incr counts in_band
    set band_area [expr {$band_area + $size}]
  } else {
    dict incr counts in_channels
    dict incr channel_masters [regsub {x\w+$} $name {}]
  }
}
dict for { key value } $counts {
  puts $out "$key $value"
}
puts $out "cell_area_um2 [format %.1f $area]"
set band_rows [expr {double([$core dx]) * ([$core yMax] - $band_bottom) / $dbu / $dbu}]
puts $out "band_utilization_pct [format %.1f [expr {100 * $band_area / $band_rows}]]"
puts $out "channel_cells_by_type $channel_masters"

# Pins by edge
set sides [dict create south 0 north 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if { [$box yMin] == [$die yMin] } {
    dict incr sides south
  } elseif { [$box yMax] == [$die yMax] } {
    dict incr sides north
  } elseif { [$box xMin] == [$die xMin] } {
    dict incr sides west
  } elseif { [$box xMax] == [$die xMax] } {
    dict incr sides east
  }
}
puts $out "pins $sides"
close $out
