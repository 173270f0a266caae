# Placed frg_slice against its floorplan and scan targets

source [file join [file dirname [info script]] .. flow common pin_order.tcl]

set failures 0

proc fail { rule message } {
  puts "FAIL $rule: $message"
  incr ::failures
}

proc pass { rule message } {
  puts "ok   $rule: $message"
}

# Flow settings: plain assignments of the config file
proc read_settings { path } {
  set settings [dict create]
  set stream [open $path r]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $stream
  return $settings
}

# One key of one table of the limits file
proc read_limit { path table key } {
  set stream [open $path r]
  set current ""
  set found ""
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*\[([^\]]+)\]\s*$} $line -> name] } {
      set current $name
    } elseif { $current eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value] } {
      set found $value
    }
  }
  close $stream
  if { $found eq "" } {
    error "No $key under \[$table\] in $path."
  }
  return $found
}

set settings [read_settings $::env(CHECK_CONFIG)]
set top_layer [read_limit $::env(CHECK_LIMITS) routing top_layer]
set supply_layer [read_limit $::env(CHECK_LIMITS) routing top_supply_layer]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um { value } {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc routing_level { name } {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# A mutation of the layout, for the check's own test
if { [info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "" } {
  puts "Damaging the layout with $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells and macros over the core. The outline was sized for
# 54% after scan and repair, and 3 points leave room for the 6% or so that
# repair adds at placement.
set target_utilization 0.54
set utilization_tolerance 0.03
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$used / $core_area}]
set text [format "%.1f%% of %.0f um2 (target %.0f%% within %.0f points)" \
  [expr {100 * $utilization}] [expr {$core_area / $dbu / $dbu}] \
  [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if { abs($utilization - $target_utilization) > $utilization_tolerance } {
  fail utilization $text
} else {
  pass utilization $text
}

# Macros: count, fixed, inside the core, apart, on the manufacturing grid
set grid [expr {int(round([$tech getManufacturingGrid]))}]
if { $grid == 0 } {
  set grid 1
}
set sram_count 0
foreach inst $macros {
  if { [[$inst getMaster] getName] eq "fakeram7_128x64" } {
    incr sram_count
  }
}
set misplaced_macros 0
if { $sram_count != 10 || [llength $macros] != 10 } {
  fail macros "[llength $macros] macros, $sram_count of them fakeram7_128x64 (10 expected)"
  incr misplaced_macros
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
    incr misplaced_macros
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macros "$name lies outside the core"
    incr misplaced_macros
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail macros "$name at ([um $x], [um $y]) is off the manufacturing grid"
    incr misplaced_macros
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail macros "$name overlaps [$other getName]"
      incr misplaced_macros
    }
  }
}
if { $misplaced_macros == 0 } {
  pass macros "10 fakeram7_128x64, fixed, in the core, apart and on the grid"
}

# Orientation: pins face the channel that the data flow gives them. The
# west reorder-buffer bank faces east, the east bank and the tag state west.
proc pin_side { inst } {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMax] < $middle } {
      incr west
    } else {
      incr east
    }
  }
  if { $west > 0 && $east == 0 } {
    return west
  } elseif { $east > 0 && $west == 0 } {
    return east
  }
  return mixed
}

# A channel has to hold the macros' pin registers and about five hold
# buffers an input, beside the routing to the pins.
set least_channel 8.0
set turned 0
foreach inst $macros {
  set name [$inst getName]
  if { [regexp {u_rob_ram([0-7])} $name -> index] } {
    set expected [expr {$index < 4 ? "east" : "west"}]
  } elseif { [regexp {u_tag_ram[01]} $name] } {
    set expected west
  } else {
    fail orientation "$name is no reorder-buffer or tag-state macro"
    incr turned
    continue
  }
  set side [pin_side $inst]
  if { $side ne $expected } {
    fail orientation "$name ([$inst getOrient]) has its pins on the $side side, $expected expected"
    incr turned
    continue
  }

  # Free width in front of the pins, up to the next macro or the core edge
  set box [$inst getBBox]
  if { $side eq "east" } {
    set reach [$core xMax]
  } else {
    set reach [$core xMin]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } {
      continue
    }
    if { $side eq "east" && [$other_box xMin] >= [$box xMax] } {
      set reach [expr {min($reach, [$other_box xMin])}]
    } elseif { $side eq "west" && [$other_box xMax] <= [$box xMin] } {
      set reach [expr {max($reach, [$other_box xMax])}]
    }
  }
  set channel [expr {$side eq "east" ? $reach - [$box xMax] : [$box xMin] - $reach}]
  if { $channel < $least_channel * $dbu } {
    fail orientation "$name faces a channel of [um $channel] um (at least $least_channel um)"
    incr turned
  }
}
if { $turned == 0 } {
  pass orientation "the pins of every macro face a channel of $least_channel um or more"
}

# Keep-outs: no cell within the row halo of a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if { [$cell_box xMax] > $left && [$cell_box xMin] < $right
         && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top } {
      if { $intruders < 5 } {
        fail keep-out "[$cell getName] lies within the halo of [$inst getName]"
      }
      incr intruders
    }
  }
}
if { $intruders == 0 } {
  pass keep-out "no cell within [um $halo_x] x [um $halo_y] um of a macro"
} else {
  puts "     $intruders cells within macro halos in all"
}

# Taps: every row carries at least one, so no sliver is left without
set untapped 0
set taps [dict create]
foreach cell $cells {
  if { [string match TAPCELL* [[$cell getMaster] getName]] } {
    set box [$cell getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set found 1
        break
      }
    }
  }
  if { !$found } {
    if { $untapped < 5 } {
      fail taps "row [$row getName] ([um [$box dx]] um wide at y [um [$box yMin]]) has no tap"
    }
    incr untapped
  }
}
if { $untapped == 0 } {
  pass taps "[llength [$block getRows]] rows, each with a tap"
} else {
  puts "     $untapped rows without a tap in all"
}

# Pins: each edge holds its order file, in order, on vertical layers
set max_level [routing_level [dict get $settings MAX_ROUTING_LAYER]]
set placed [dict create]
foreach edge {south north} {
  set names [read_pin_order [file join $::env(CHECK_PINS) $edge.txt]]
  set edge_y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  set previous ""
  set misplaced 0
  foreach name $names {
    dict set placed $name $edge
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      fail pins "$name of $edge.txt is not a port"
      incr misplaced
      continue
    }
    set box [$bterm getBBox]
    if { $edge_y != [$box yMin] && $edge_y != [$box yMax] } {
      fail pins "$name is not on the $edge edge (y [um [$box yMin]] to [um [$box yMax]])"
      incr misplaced
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        if { [$layer getDirection] ne "VERTICAL" || [$layer getRoutingLevel] > $max_level } {
          fail pins "$name is on [$layer getName]"
          incr misplaced
        }
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if { $previous ne "" && $x <= [lindex $previous 1] } {
      fail pins "$name stands west of [lindex $previous 0], against the order of $edge.txt"
      incr misplaced
    }
    set previous [list $name $x]
  }
  if { $misplaced == 0 } {
    pass pins "[llength $names] pins on the $edge edge in order"
  }
}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if { $type ne "POWER" && $type ne "GROUND" && ![dict exists $placed [$bterm getName]] } {
    fail pins "port [$bterm getName] is in no order file"
  }
}

# Routing layers: the flow's limit is the specification's, and the supply
# reaches its top layer and no higher
set flow_layer [dict get $settings MAX_ROUTING_LAYER]
if { $flow_layer ne $top_layer } {
  fail layers "the flow routes up to $flow_layer, the specification's top layer is $top_layer"
} else {
  pass layers "signals routed up to $flow_layer"
}
set supply_level [routing_level $supply_layer]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail supply "no $net_name net"
    continue
  }
  set top 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        set top [expr {max($top, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if { $top != $supply_level } {
    fail supply "$net_name reaches routing level $top, $supply_layer is level $supply_level"
  } elseif { [lsearch -exact $pin_layers $supply_layer] < 0 } {
    fail supply "$net_name has no pin on $supply_layer"
  } else {
    pass supply "$net_name straps up to $supply_layer, pins there"
  }
}

# Every supply pin of every instance on its net
set open_supplies 0
foreach inst [concat $macros $cells] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      if { $open_supplies < 5 } {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_supplies
    }
  }
}
if { $open_supplies == 0 } {
  pass supply "every supply pin connected"
}

# Scan: every flop a scan flop, its enable on scan_en
proc enable_source { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_en" } {
        return [expr {$inversions % 2 == 0 ? "scan_en" : "inverted"}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return none
    }
    set master_name [[$driver getMaster] getName]
    if { [regexp {^INV} $master_name] } {
      incr inversions
    } elseif { ![regexp {^(BUF|HB)} $master_name] } {
      return $master_name
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

set scan_flops 0
set plain_flops 0
set bad_enables 0
foreach cell $cells {
  set master_name [[$cell getMaster] getName]
  if { [regexp {^(DFF|ASYNC_DFF)} $master_name] } {
    if { $plain_flops < 5 } {
      fail scan "[$cell getName] is a $master_name"
    }
    incr plain_flops
  } elseif { [regexp {^SDF} $master_name] } {
    incr scan_flops
    foreach pin {SE SI} {
      if { [[$cell findITerm $pin] getNet] eq "NULL" } {
        fail scan "[$cell getName] has $pin open"
        incr bad_enables
      }
    }
    set source [enable_source [[$cell findITerm SE] getNet]]
    if { $source ne "scan_en" } {
      if { $bad_enables < 5 } {
        fail scan "SE of [$cell getName] comes from $source, not scan_en"
      }
      incr bad_enables
    }
  }
}
if { $scan_flops == 0 } {
  fail scan "no scan flops"
} elseif { $plain_flops == 0 && $bad_enables == 0 } {
  pass scan "$scan_flops scan flops, no plain flop, every SE on scan_en"
} else {
  fail scan "$plain_flops plain flops, $bad_enables scan flops with a bad SE or SI"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all rules pass"
