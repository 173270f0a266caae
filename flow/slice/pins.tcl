# frg_slice pins from the order files

source [file join [file dirname [info script]] .. common pin_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_layer [[ord::get_db_tech] findLayer M5]

set edges {south north}
set order [dict create]
foreach edge $edges {
  dict set order $edge [read_pin_order [file join $::env(SLICE_PIN_DIR) $edge.txt]]
}

# Each port on exactly one edge
set listed [dict create]
foreach edge $edges {
  foreach name [dict get $order $edge] {
    if { [$block findBTerm $name] eq "NULL" } {
      utl::error FLW 911 "Pin $name in $edge.txt is not a port of [$block getName]."
    }
    if { [dict exists $listed $name] } {
      utl::error FLW 912 "Pin $name is listed twice."
    }
    dict set listed $name $edge
  }
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $listed [$bterm getName]] } {
    utl::error FLW 913 "Port [$bterm getName] is in no pin order file."
  }
}

# Vertical M5 tracks over the core width
set tracks {}
foreach x [[$block findTrackGrid $pin_layer] getGridX] {
  if { $x > [$core xMin] && $x < [$core xMax] } {
    lappend tracks $x
  }
}

# Pins of the layer's least width, long enough for its least area
set grid [expr {double([[ord::get_db_tech] getManufacturingGrid]) / $dbu}]
set width [expr {double([$pin_layer getWidth]) / $dbu}]
set length [expr {double([$pin_layer getArea]) / $dbu / $dbu / $width}]
set length [expr {ceil($length / $grid) * $grid}]

# Spread each edge's pins evenly over those tracks, in order
foreach edge $edges {
  set names [dict get $order $edge]
  set count [llength $names]
  set step [expr {double([llength $tracks]) / $count}]
  if { $step < 2 } {
    utl::error FLW 914 "$count pins do not fit on the $edge edge at two tracks apart."
  }
  if { $edge eq "south" } {
    set y [expr {double([$die yMin]) / $dbu + $length / 2}]
  } else {
    set y [expr {double([$die yMax]) / $dbu - $length / 2}]
  }
  for { set index 0 } { $index < $count } { incr index } {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name [lindex $names $index] -layer M5 \
      -location [list [expr {double($x) / $dbu}] $y] -pin_size [list $width $length]
  }
}
