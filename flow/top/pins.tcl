# frg_top pins from the order files, once the slices are placed

source [file join [file dirname [info script]] .. common pin_order.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set vertical [$tech findLayer M5]
set horizontal [$tech findLayer M4]

set edges {south north west east}
set order [dict create]
foreach edge $edges {
  dict set order $edge [read_pin_order [file join $::env(TOP_PIN_DIR) $edge.txt]]
}

# Each port on exactly one edge
set listed [dict create]
foreach edge $edges {
  foreach name [dict get $order $edge] {
    if { [$block findBTerm $name] eq "NULL" } {
      utl::error FLW 941 "Pin $name in $edge.txt is not a port of [$block getName]."
    }
    if { [dict exists $listed $name] } {
      utl::error FLW 942 "Pin $name is listed twice."
    }
    dict set listed $name $edge
  }
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $listed [$bterm getName]] } {
    utl::error FLW 943 "Port [$bterm getName] is in no pin order file."
  }
}

proc microns { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc nearest { tracks value } {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $value) < abs($best - $value) } {
      set best $track
    }
  }
  return $best
}

set columns [[$block findTrackGrid $vertical] getGridX]
set lines [[$block findTrackGrid $horizontal] getGridY]
foreach x $columns {
  set on_track($x) 1
}

proc slice { index } {
  set inst [[ord::get_db_block] findInst u_slice$index]
  if { $inst eq "NULL" || ![$inst isPlaced] } {
    utl::error FLW 944 "u_slice$index is not placed, so the L2 pins have nothing to line up with."
  }
  return $inst
}

# South: each L2 pin right below the slice pin it feeds, l2_up at the foot
# of the channel between u_slice3 and u_slice4
set y [$die yMin]
set previous ""
foreach name [dict get $order south] {
  if { $name eq "l2_up" } {
    set x [nearest $columns [expr {([[[slice 3] getBBox] xMax] + [[[slice 4] getBBox] xMin]) / 2}]]
  } else {
    set target ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getName] eq "frg_slice" } {
        set target $iterm
      }
    }
    # A port that the top ties (a reserved bit) stands below the slice pin
    # of the same bit, which is left unconnected
    if { $target eq "" && [regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
      set master [[slice 0] getMaster]
      set width 0
      while { [$master findMTerm "$base\[$width\]"] ne "NULL" } {
        incr width
      }
      if { $width > 0 } {
        set target [[slice [expr {$bit / $width}]] findITerm "$base\[[expr {$bit % $width}]\]"]
      }
    }
    if { $target eq "" || $target eq "NULL" } {
      utl::error FLW 945 "$name reaches no slice pin."
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if { ![info exists on_track($x)] } {
      utl::error FLW 946 "[[$target getInst] getName]/[[$target getMTerm] getName] at x [microns $x] is off the M5 tracks."
    }
  }
  if { $previous ne "" && $x <= [lindex $previous 1] } {
    utl::error FLW 947 "$name would stand west of [lindex $previous 0], against south.txt."
  }
  set previous [list $name $x]
  place_pin -pin_name $name -layer M5 -location [list [microns $x] [microns $y]] -force_to_die_boundary
}

# North: the link ports, clk and rst_n at the centre, three tracks apart
set names [dict get $order north]
set step 3
set middle [lsearch -exact -integer $columns [nearest $columns [expr {[$die xMax] / 2}]]]
set first [expr {$middle - $step * ([llength $names] / 2)}]
set y [$die yMax]
for { set index 0 } { $index < [llength $names] } { incr index } {
  set x [lindex $columns [expr {$first + $step * $index}]]
  place_pin -pin_name [lindex $names $index] -layer M5 -location [list [microns $x] [microns $y]] \
    -force_to_die_boundary
}

# West and east: two tracks apart, packed down from the top of the band, so
# that the pass-through bus keeps the northern tracks and each xq_out pin
# stands level with its xq_in pin
set core [$block getCoreArea]
set step 2
set top [lsearch -exact -integer $lines [nearest $lines [expr {[$core yMax] - $dbu}]]]
foreach edge {west east} {
  set names [dict get $order $edge]
  set count [llength $names]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  for { set index 0 } { $index < $count } { incr index } {
    set y [lindex $lines [expr {$top - $step * ($count - 1 - $index)}]]
    place_pin -pin_name [lindex $names $index] -layer M4 -location [list [microns $x] [microns $y]] \
      -force_to_die_boundary
  }
}
