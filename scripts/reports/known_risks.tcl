# Known risks of the requirements, measured on one level's routed database

set level $::env(KNOWN_RISKS_LEVEL)
set out_dir $::env(KNOWN_RISKS_REPORT)
set path_count $::env(KNOWN_RISKS_PATHS)

foreach path [concat $::env(KNOWN_RISKS_LIBS) [list $::env(KNOWN_RISKS_DB) $::env(KNOWN_RISKS_SPEF) $::env(KNOWN_RISKS_SDC)]] {
  if { ![file isfile $path] } {
    puts "known_risks: FAIL $path is missing"
    exit 1
  }
}

# Design
foreach lib $::env(KNOWN_RISKS_LIBS) {
  read_liberty $lib
}
read_db $::env(KNOWN_RISKS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The SDC takes its port references from the built tree
set ::clock_tree_built 1
read_sdc $::env(KNOWN_RISKS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(KNOWN_RISKS_SPEF)

file mkdir $out_dir
set report [open $out_dir/$level.txt w]
puts $report "Known risks on $level"
foreach path [list $::env(KNOWN_RISKS_DB) $::env(KNOWN_RISKS_SPEF) $::env(KNOWN_RISKS_SDC)] {
  puts $report [format "  %-16s %s" [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1] $path]
}
puts $report "  Liberty at SS, mode func, propagated clocks, SPEF as read"
set negative 0

# Pin location in um, or nothing for a port without a placed pin
proc pin_xy { pin } {
  global dbu
  if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL" } {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

proc distance { from to } {
  if { $from eq {} || $to eq {} } {
    return 0.0
  }
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

# One line a path: slack, data cells, Manhattan wire along the path, start and end.
# The pins of a path run from the endpoint back to the clock source, and the
# data part ends at the first register clock pin.
proc path_rows { ends } {
  global negative
  set rows {}
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    set data {}
    foreach pin $pins {
      lappend data $pin
      if { [get_property $pin is_register_clock] } {
        break
      }
    }
    set cells -1
    set wire 0.0
    set previous {}
    set start {}
    foreach pin [lreverse $data] {
      if { [get_property $pin direction] eq "output" } {
        incr cells
        if { $start eq {} } {
          set start [get_full_name $pin]
        }
      }
      set here [pin_xy $pin]
      if { $here ne {} } {
        set wire [expr { $wire + [distance $previous $here] }]
        set previous $here
      }
    }
    set slack [expr { [$path_end slack] * 1e12 }]
    if { $slack < 0 } {
      set negative 1
    }
    if { $start eq {} } {
      set start [get_full_name [lindex $data end]]
    }
    set end [get_full_name [lindex $data 0]]
    set straight [distance [pin_xy [lindex $data end]] [pin_xy [lindex $data 0]]]
    lappend rows [list $slack $cells $wire $straight $start $end]
  }
  return $rows
}

proc put_paths { title ends } {
  global report
  puts $report ""
  puts $report $title
  puts $report [format "%9s %6s %9s %9s  %s" "slack ps" cells "wire um" "span um" "start -> end"]
  foreach row [path_rows $ends] {
    lassign $row slack cells wire straight start end
    puts $report [format "%9.1f %6d %9.1f %9.1f  %s -> %s" $slack $cells $wire $straight $start $end]
  }
}

proc setup_ends { args } {
  global path_count
  find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 {*}$args
}

# Macros as placed, in um from the level's origin
proc put_macros { stream } {
  global block dbu
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [[$inst getMaster] getName] [expr { double([$box xMin]) / $dbu }] \
      [expr { double([$box yMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }] \
      [$inst getOrient]]
  }
  set macros [lsort -index 0 -dictionary $macros]
  foreach macro $macros {
    puts $stream [format "%-34s %-18s %9.3f %9.3f %9.3f %9.3f %s" {*}$macro]
  }
  return $macros
}

# Sign-off IR drop of a level, per rail, from its report and voltage map
proc ir_rows { signoff_dir } {
  set rows {}
  foreach rail {VDD VSS} {
    set log $signoff_dir/ir/$rail.log
    if { ![file isfile $log] } {
      continue
    }
    set text [read [set stream [open $log r]]]
    close $stream
    if { ![regexp {Worstcase IR drop: *(\S+) V} $text -> drop] || ![regexp {Supply voltage *: *(\S+) V} $text -> supply] } {
      continue
    }
    # The ground rail's log gives 0 V as its supply, so its share is of the VDD supply
    if { $supply > 0 } {
      set nominal $supply
    }
    set where {}
    set worst {}
    set stream [open $signoff_dir/ir/$rail.voltage.csv r]
    gets $stream
    while { [gets $stream line] >= 0 } {
      lassign [split $line ,] instance terminal layer x y volts
      set away [expr { $rail eq "VDD" ? $supply - $volts : $volts }]
      if { $worst eq {} || $away > $worst } {
        set worst $away
        set where "$instance ($x, $y)"
      }
    }
    close $stream
    lappend rows [list $rail [expr { $drop * 1000 }] [expr { 100 * $drop / $nominal }] $where]
  }
  return $rows
}

proc macro_power { signoff_dir } {
  set json $signoff_dir/report.json
  if { ![file isfile $json] } {
    return {}
  }
  set text [read [set stream [open $json r]]]
  close $stream
  if { [regexp {"macro_power_mw": ([0-9.eE+-]+),} $text -> power] } {
    return $power
  }
  return {}
}

if { $level eq "frg_slice" } {

  # Reorder-buffer and tag-state reads
  # The macro has a typical view only, and the SDC adds 10% to its late
  # delay, so every slack through it is an estimate.
  foreach {group pattern} {reorder u_completion.u_rob_ram*.u_macro tag u_completion.u_tag_ram*.u_macro} {
    set outputs [get_pins -of_objects [get_cells $pattern] -filter "direction == output"]
    put_paths "Worst setup paths from the $group macros' read data ($pattern)" [setup_ends -through $outputs]
    sta::redirect_file_begin $out_dir/frg_slice_$group.path
    report_checks -path_delay max -through $outputs -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
  }

  set stream [open $out_dir/frg_slice_macros.txt w]
  puts $report ""
  puts $report "Macros of the slice (um from the slice origin)"
  set macros [put_macros $stream]
  close $stream
  foreach macro $macros {
    puts $report [format "%-34s %-18s %9.3f %9.3f %9.3f %9.3f %s" {*}$macro]
  }

  # Spread of the reorder macros that one release read gathers
  set xs {}
  set ys {}
  foreach macro $macros {
    if { [string match *rob_ram* [lindex $macro 0]] } {
      lappend xs [lindex $macro 2] [lindex $macro 4]
      lappend ys [lindex $macro 3] [lindex $macro 5]
    }
  }
  puts $report [format "%-34s %.3f x %.3f um" "reorder macros span" \
    [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }] \
    [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]

} else {

  # Allocator: the allocation cycle ends at its own registers
  set allocator [get_cells u_link_tx.u_allocator.*]
  put_paths "Worst setup paths into the allocator (u_link_tx.u_allocator.*)" [setup_ends -to $allocator]
  set masks [concat [get_cells u_link_tx.received_*] [get_cells u_link_tx.gen_queue*]]
  put_paths "Worst setup paths from the centre mask registers and queues into the allocator" \
    [setup_ends -from $masks -to $allocator]
  sta::redirect_file_begin $out_dir/frg_top_allocator.path
  report_checks -path_delay max -to $allocator -fields {fanout cap slew} -digits 1
  sta::redirect_file_end

  # Link mask of each slice: slice pin, staging register, centre register, queue
  puts $report ""
  puts $report "Link mask of each slice: slice pins tx_links, staging register, centre register received_links"
  puts $report [format "%-9s %17s %17s %17s %8s %8s %9s %9s %9s" slice "slice pin um" "staging reg um" "centre reg um" \
    "pin-stg" "stg-ctr" "to stg ps" "to ctr ps" "to q ps"]
  set band_bottom 0
  for { set slice 0 } { $slice < 8 } { incr slice } {
    set slice_pins [get_pins u_slice$slice/tx_links*]
    set staging [get_cells u_link_tx.u_stage$slice.descriptor_links*]
    set centre {}
    for { set bit [expr { 4 * $slice }] } { $bit < 4 * $slice + 4 } { incr bit } {
      lappend centre [get_cells "u_link_tx.received_links\\\[$bit\\\]*"]
    }
    set queue [get_cells "u_link_tx.gen_queue\\\[$slice\\\].u_queue.*"]
    set points {}
    foreach group [list $slice_pins [get_pins -of_objects $staging -filter "direction == output"] \
      [get_pins -of_objects $centre -filter "direction == output"]] {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach pin $group {
        set xy [pin_xy $pin]
        if { $xy ne {} } {
          set sum_x [expr { $sum_x + [lindex $xy 0] }]
          set sum_y [expr { $sum_y + [lindex $xy 1] }]
          incr count
        }
      }
      lappend points [list [expr { $sum_x / max($count, 1) }] [expr { $sum_y / max($count, 1) }]]
    }
    set slacks {}
    foreach ends [list [setup_ends -through $slice_pins -to $staging] [setup_ends -from $staging -to $centre] \
      [setup_ends -from $centre -to $queue]] {
      set worst {}
      foreach row [path_rows [lrange $ends 0 0]] {
        set worst [lindex $row 0]
      }
      lappend slacks [expr { $worst eq {} ? "-" : [format %.1f $worst] }]
    }
    lassign $points pin stage centre_xy
    puts $report [format "%-9s %8.1f,%8.1f %8.1f,%8.1f %8.1f,%8.1f %8.1f %8.1f %9s %9s %9s" u_slice$slice {*}$pin {*}$stage \
      {*}$centre_xy [distance $pin $stage] [distance $stage $centre_xy] {*}$slacks]
  }
  put_paths "Worst setup paths from the staging registers to the centre registers" \
    [setup_ends -from [get_cells u_link_tx.u_stage*.descriptor_*] -to [get_cells u_link_tx.received_*]]

  # Band tracks
  # A track is used at a cut when a routed signal segment on it crosses the
  # cut's x inside the band. It is available when it lies in the band and no
  # supply wire of its layer covers it at the cut (width/2 plus spacing).
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set band_low 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set band_low [expr { max($band_low, [[$inst getBBox] yMax]) }]
    }
  }
  set band_high [$core yMax]
  set width_um [expr { ([$die xMax] - [$die xMin]) / $dbu }]
  set layers {M2 M3 M4 M5 M6 M7}

  # Horizontal signal segments inside the band: layer, y, x range, net
  set segments {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL" } {
      continue
    }
    set previous {}
    $decoder begin $wire
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE } {
        set previous {}
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if { $previous ne {} && [lindex $previous 2] eq $layer && [lindex $previous 1] == $y
          && $y > $band_low && $y < $band_high && $layer in $layers && [lindex $previous 0] != $x } {
          lappend segments [list $layer $y [expr { min($x, [lindex $previous 0]) }] [expr { max($x, [lindex $previous 0]) }] $net]
        }
        set previous [list $x $y $layer]
      } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
        if { $previous ne {} } {
          lset previous 2 [[$decoder getLayer] getName]
        }
      }
    }
  }

  # Busiest cut, counted at every um of x
  for { set bin 0 } { $bin <= int($width_um) + 1 } { incr bin } {
    set profile($bin) 0
  }
  foreach segment $segments {
    lassign $segment layer y low high
    for { set bin [expr { int(ceil(double($low) / $dbu)) }] } { $bin * $dbu < $high } { incr bin } {
      incr profile($bin)
    }
  }
  set busiest_x 0
  for { set bin 0 } { $bin <= int($width_um) } { incr bin } {
    if { $profile($bin) > $profile($busiest_x) } {
      set busiest_x $bin
    }
  }

  set cuts {}
  foreach fraction {0.25 0.5 0.75} {
    dict set cuts "[expr { int($fraction * 100) }]% of die" [expr { int($fraction * ([$die xMax] - [$die xMin])) }]
  }
  dict set cuts busiest [expr { $busiest_x * $dbu }]
  foreach stage {u_stage1 u_stage2} {
    set xs {}
    foreach inst [$block getInsts] {
      if { [string match "u_xq_pipe.$stage.*" [$inst getName]] } {
        lappend xs [lindex [$inst getLocation] 0]
      }
    }
    set xs [lsort -integer $xs]
    dict set cuts "xq $stage" [lindex $xs [expr { [llength $xs] / 2 }]]
  }

  # Net classes by the registers and ports behind the net, through buffers
  # and logic: pass-through (u_xq_pipe, xq_*), link transmit (u_link_tx),
  # link receive (u_link_rx), slice outputs, or other
  set sequential {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}
  proc net_class { net } {
    global net_classes sequential
    set key [$net getId]
    if { [info exists net_classes($key)] } {
      return $net_classes($key)
    }
    set net_classes($key) other
    set class other
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } {
        set class [expr { [string match xq_* [$port getName]] ? "pass" : "other" }]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if { [$master getType] eq "BLOCK" } {
        set class slice
      } elseif { [regexp $sequential [$master getName]] } {
        set class other
        foreach {origin pattern} {pass u_xq_pipe.* transmit u_link_tx.* receive u_link_rx.*} {
          if { [string match $pattern $name] } {
            set class $origin
          }
        }
      } else {
        set found {}
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [set source [$input getNet]] ne "NULL" } {
            lappend found [net_class $source]
          }
        }
        foreach origin {pass transmit receive slice} {
          if { $origin in $found } {
            set class $origin
            break
          }
        }
      }
    }
    set net_classes($key) $class
    return $class
  }

  # Supply wires by layer, for the blocked tracks
  set supply_boxes {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        dict lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  puts $report ""
  puts $report [format "Band tracks from y = %.3f to %.3f um, routed signal wires crossing each cut" \
    [expr { double($band_low) / $dbu }] [expr { double($band_high) / $dbu }]]
  set classes {pass transmit receive slice other}
  puts $report [format "%-12s %-4s %8s %7s %7s %7s %6s %6s %6s %6s %6s %6s %6s" cut layer x_um tracks supply free \
    used used% {*}$classes]
  dict for {cut cut_x} $cuts {
    set used [dict create]
    foreach segment $segments {
      lassign $segment layer y low high net
      if { $low < $cut_x && $high > $cut_x } {
        dict set used $layer $y [net_class $net]
      }
    }
    set totals [dict create tracks 0 blocked 0 free 0 used 0 pass 0 transmit 0 receive 0 slice 0 other 0]
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      set grid [$block findTrackGrid $tech_layer]
      set clearance [expr { [$tech_layer getWidth] / 2 + [$tech_layer getSpacing] }]
      set tracks 0
      set blocked 0
      if { [$tech_layer getDirection] eq "HORIZONTAL" && $grid ne "NULL" } {
        set covers {}
        if { [dict exists $supply_boxes $layer] } {
          foreach box [dict get $supply_boxes $layer] {
            lassign $box x_low y_low x_high y_high
            if { $x_low <= $cut_x && $x_high >= $cut_x } {
              lappend covers [list [expr { $y_low - $clearance }] [expr { $y_high + $clearance }]]
            }
          }
        }
        foreach track [$grid getGridY] {
          if { $track <= $band_low || $track >= $band_high } {
            continue
          }
          incr tracks
          foreach cover $covers {
            if { $track > [lindex $cover 0] && $track < [lindex $cover 1] } {
              incr blocked
              break
            }
          }
        }
      }
      set counts [dict create pass 0 transmit 0 receive 0 slice 0 other 0]
      set used_tracks 0
      if { [dict exists $used $layer] } {
        dict for {y class} [dict get $used $layer] {
          dict incr counts $class
          incr used_tracks
        }
      }
      set free [expr { $tracks - $blocked }]
      set share [expr { $free > 0 ? [format %.1f [expr { 100.0 * $used_tracks / $free }]] : "-" }]
      puts $report [format "%-12s %-4s %8.3f %7d %7d %7d %6d %6s %6d %6d %6d %6d %6d" $cut $layer \
        [expr { double($cut_x) / $dbu }] $tracks $blocked $free $used_tracks $share {*}[dict values $counts]]
      foreach {item value} [list tracks $tracks blocked $blocked free $free used $used_tracks {*}$counts] {
        dict incr totals $item $value
      }
    }
    puts $report [format "%-12s %-4s %8s %7d %7d %7d %6d %6.1f %6d %6d %6d %6d %6d" $cut all "" \
      {*}[lrange [dict values $totals] 0 3] [expr { 100.0 * [dict get $totals used] / max([dict get $totals free], 1) }] \
      {*}[lrange [dict values $totals] 4 end]]
  }

  # The 80 macros: the slice's own list moved to each slice's place
  set slice_list $out_dir/frg_slice_macros.txt
  puts $report ""
  if { ![file isfile $slice_list] } {
    puts $report "No list of the slice's macros ($slice_list), so the 80 macros are not listed."
    set negative 1
  } else {
    set stream [open $slice_list r]
    set slice_macros [split [string trim [read $stream]] "\n"]
    close $stream
    set stream [open $out_dir/macros.txt w]
    set count 0
    set slices {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        lappend slices [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
      }
    }
    foreach slice [lsort -index 0 -dictionary $slices] {
      lassign $slice name orient origin_x origin_y
      if { $orient ne "R0" } {
        puts $report "$name is placed $orient, and only R0 is moved here."
        set negative 1
        continue
      }
      foreach line $slice_macros {
        lassign $line macro master x_low y_low x_high y_high macro_orient
        puts $stream [format "%-44s %-18s %9.3f %9.3f %9.3f %9.3f %s" $name/$macro $master \
          [expr { $x_low + double($origin_x) / $dbu }] [expr { $y_low + double($origin_y) / $dbu }] \
          [expr { $x_high + double($origin_x) / $dbu }] [expr { $y_high + double($origin_y) / $dbu }] $macro_orient]
        incr count
      }
    }
    close $stream
    puts $report "Slices as placed (origin um, orientation), $count macros in all, listed in macros.txt"
    foreach slice [lsort -index 0 -dictionary $slices] {
      lassign $slice name orient origin_x origin_y
      puts $report [format "%-9s %9.3f %9.3f %s" $name [expr { double($origin_x) / $dbu }] [expr { double($origin_y) / $dbu }] $orient]
    }
  }
}

# IR drop of this level, and of both levels together at the top
puts $report ""
set levels [expr { $level eq "frg_top" ? [list frg_slice $::env(KNOWN_RISKS_SLICE_SIGNOFF) frg_top $::env(KNOWN_RISKS_SIGNOFF)] \
  : [list frg_slice $::env(KNOWN_RISKS_SIGNOFF)] }]
set sums [dict create]
set complete 1
foreach {name signoff_dir} $levels {
  set rows [ir_rows $signoff_dir]
  if { [llength $rows] == 0 } {
    puts $report "No sign-off IR results for $name in $signoff_dir/ir."
    set complete 0
    continue
  }
  set power [macro_power $signoff_dir]
  if { $power ne {} } {
    puts $report [format "Sign-off IR of %s, whose power check gives its macros %.2f mW" $name $power]
  } else {
    puts $report "Sign-off IR of $name"
  }
  foreach row $rows {
    lassign $row rail millivolts percent where
    puts $report [format "  %-4s %7.2f mV %6.3f %%  worst at %s" $rail $millivolts $percent $where]
    dict set sums $rail [expr { [dict exists $sums $rail] ? [dict get $sums $rail] + $percent : $percent }]
  }
}
if { $level eq "frg_top" } {
  if { $complete } {
    dict for {rail percent} $sums {
      puts $report [format "  %-4s slice and top together %.3f %% of the 3 %%" $rail $percent]
    }
  } else {
    puts $report "  The sum of both levels is not measured."
  }
}

close $report
set stream [open $out_dir/$level.txt r]
puts [read $stream]
close $stream
if { $negative } {
  puts "known_risks: FAIL $level has a negative slack or an incomplete list"
  exit 1
}
puts "known_risks: $level done"
