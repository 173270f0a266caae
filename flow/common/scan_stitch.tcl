# Scan chains, stitched by location after global placement
#
# SCAN_DOMAINS lists, for each clock port, the first chain and the number
# of chains: "clk 0 8 pclk 8 1". Chain k runs from the port scan_in[k]
# through its flops to scan_out[k]. A scan flop's clock is traced back
# through buffers, inverters and clock gates to its clock port.
#
# Each domain's flops are cut into as many bands as it has chains, across
# the longer side of their spread, and each band is walked in strips of
# SCAN_STRIP um, back and forth, so that a chain's wires stay short.
#
# With SCAN_OUT_LOCKUP set (the slice), each chain ends on a lockup latch
# ahead of its scan_out port. The latch (SCAN_LOCKUP_CELL, open while the
# clock is low) holds the launched bit for half a cycle, so skew between this
# block and whatever follows it at the next level can't make a bit skip a
# stage, and the next level joins the chains as its netlist does.
#
# Where scan_out[k] is driven by a hardened block's scan output (at the top:
# the last slice's), the top's own segment follows that block, so the
# slices' scan inputs keep the drivers that the RTL gives them. SCAN_FROM_END
# ("clk high") then starts every segment of that domain at the block's end
# of the die.
#
# Flops without a scan twin (the synchronizers and the reset synchronizers'
# asynchronous flops) were never swapped and stay off the chains, so no
# chain ends on a synchronizer's first stage.
#
# SCAN_REPORT names a file that gets one line a chain element, for the
# shift simulation and the checks.

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]

foreach var {SCAN_DOMAINS SCAN_LOCKUP_CELL} {
  if { ![info exists ::env($var)] } {
    utl::error FLW 960 "scan_stitch.tcl needs $var."
  }
}
set ::scan_strip 3.0
if { [info exists ::env(SCAN_STRIP)] } {
  set ::scan_strip $::env(SCAN_STRIP)
}
set ::scan_latch_master [$::scan_db findMaster $::env(SCAN_LOCKUP_CELL)]
if { $::scan_latch_master eq "NULL" } {
  utl::error FLW 961 "No lockup latch $::env(SCAN_LOCKUP_CELL)."
}

set ::scan_port_buffer_master [$::scan_db findMaster BUFx2_ASAP7_75t_L]
if { $::scan_port_buffer_master eq "NULL" } {
  utl::error FLW 974 "No buffer BUFx2_ASAP7_75t_L for the scan outputs."
}

# The port that a clock net comes from, or "" where it comes from logic
proc scan_clock_root { net } {
  for { set hop 0 } { $hop < 64 } { incr hop } {
    if { [llength [$net getBTerms]] > 0 } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return [$bterm getName]
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set next [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set next [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if { $next eq "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_bterm_net { name } {
  set bterm [$::scan_block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 962 "No port $name."
  }
  return $bterm
}

proc scan_new_net { name } {
  set net [odb::dbNet_create $::scan_block $name]
  if { $net eq "NULL" } {
    utl::error FLW 963 "Can't create net $name."
  }
  $net setSigType SIGNAL
  return $net
}

# A lockup latch from data_net, clocked by clock_net, near x y (um)
proc scan_lockup { name data_net clock_net x y } {
  set latch [odb::dbInst_create $::scan_block $::scan_latch_master $name]
  set out [scan_new_net ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out
  $latch setLocation [expr {int($x * $::scan_dbu)}] [expr {int($y * $::scan_dbu)}]
  $latch setPlacementStatus PLACED
  return $out
}

proc scan_pin_xy { iterm } {
  set xy [$iterm getAvgXY]
  if { [lindex $xy 0] } {
    return [list [expr {[lindex $xy 1] / double($::scan_dbu)}] [expr {[lindex $xy 2] / double($::scan_dbu)}]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {[$box xCenter] / double($::scan_dbu)}] [expr {[$box yCenter] / double($::scan_dbu)}]]
}

# Order: cut into bands across the longer side, walk strips back and forth
proc scan_order { flops count } {
  set xs {}
  set ys {}
  foreach entry $flops {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  # long: the coordinate that the bands are cut along
  if { $width >= $height } {
    set long 1
    set short 2
  } else {
    set long 2
    set short 1
  }
  set sorted [lsort -real -index $long $flops]
  set total [llength $sorted]
  set chains {}
  for { set c 0 } { $c < $count } { incr c } {
    set first [expr {($c * $total) / $count}]
    set last [expr {(($c + 1) * $total) / $count - 1}]
    set band [lrange $sorted $first $last]
    # Strips along the long side, SCAN_STRIP um deep in the short one
    set strips [dict create]
    foreach entry $band {
      set strip [expr {int(floor([lindex $entry $short] / $::scan_strip))}]
      dict lappend strips $strip $entry
    }
    set order {}
    set forward 1
    foreach strip [lsort -integer [dict keys $strips]] {
      if { $forward } {
        set part [lsort -real -increasing -index $long [dict get $strips $strip]]
      } else {
        set part [lsort -real -decreasing -index $long [dict get $strips $strip]]
      }
      foreach entry $part {
        lappend order [lindex $entry 0]
      }
      set forward [expr {!$forward}]
    }
    lappend chains $order
  }
  return $chains
}

# Order for a segment that follows a hardened block's chain end: cut into
# stripes across the shorter side, and walk every stripe along the longer
# side from the given end (low or high). All chains then start near that
# end, where the last block's scan outputs are, since that first hop starts
# on the block's lockup latch and has half a cycle in func.
proc scan_order_from_end { flops count end } {
  set xs {}
  set ys {}
  foreach entry $flops {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  if { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] } {
    set long 1
    set short 2
  } else {
    set long 2
    set short 1
  }
  set direction [expr {$end eq "high" ? "-decreasing" : "-increasing"}]
  set sorted [lsort -real -index $short $flops]
  set total [llength $sorted]
  set chains {}
  for { set c 0 } { $c < $count } { incr c } {
    set first [expr {($c * $total) / $count}]
    set last [expr {(($c + 1) * $total) / $count - 1}]
    set order {}
    foreach entry [lsort -real $direction -index $long [lrange $sorted $first $last]] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# Scan flops by clock port
set domain_flops [dict create]
set domain_of_net [dict create]
foreach inst [$::scan_block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    utl::error FLW 964 "Scan flop [$inst getName] has no clock."
  }
  set key [$clock_net getName]
  if { ![dict exists $domain_of_net $key] } {
    dict set domain_of_net $key [scan_clock_root $clock_net]
  }
  set domain [dict get $domain_of_net $key]
  set box [$inst getBBox]
  dict lappend domain_flops $domain [list $inst \
    [expr {[$box xCenter] / double($::scan_dbu)}] [expr {[$box yCenter] / double($::scan_dbu)}]]
}

set known {}
foreach {domain first count} $::env(SCAN_DOMAINS) {
  lappend known $domain
}
foreach domain [dict keys $domain_flops] {
  if { [lsearch -exact $known $domain] < 0 } {
    utl::error FLW 965 "[llength [dict get $domain_flops $domain]] scan flops are clocked from '$domain', which SCAN_DOMAINS does not name."
  }
}

set report {}
set latches 0
foreach {domain first count} $::env(SCAN_DOMAINS) {
  if { ![dict exists $domain_flops $domain] } {
    utl::error FLW 966 "No scan flops on clock $domain."
  }
  set clock_net [[scan_bterm_net $domain] getNet]
  # SCAN_FROM_END lists domains whose segments follow a block, with the end
  # (low or high along the longer side) where that block's chains end
  if { [info exists ::env(SCAN_FROM_END)] && [dict exists $::env(SCAN_FROM_END) $domain] } {
    set chains [scan_order_from_end [dict get $domain_flops $domain] $count [dict get $::env(SCAN_FROM_END) $domain]]
  } else {
    set chains [scan_order [dict get $domain_flops $domain] $count]
  }
  for { set c 0 } { $c < $count } { incr c } {
    set k [expr {$first + $c}]
    set in_bterm [scan_bterm_net "scan_in\[$k\]"]
    set out_bterm [scan_bterm_net "scan_out\[$k\]"]
    set in_net [$in_bterm getNet]
    if { $in_net eq "NULL" } {
      set in_net [scan_new_net "scan_in_$k"]
      $in_bterm connect $in_net
    }

    # A block's chain that ends on the scan output: our segment follows it.
    # Timing-driven placement may already have buffered that wire, so the
    # driver is followed back through buffers.
    set block_end ""
    set old_out [$out_bterm getNet]
    set walk $old_out
    while { $walk ne "NULL" && $block_end eq "" } {
      set driver ""
      foreach iterm [$walk getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" } {
        break
      }
      set master [[$driver getInst] getMaster]
      if { [$master isBlock] } {
        set block_end $driver
      } elseif { [regexp {^BUF} [$master getName]] } {
        set walk [[[$driver getInst] findITerm A] getNet]
      } else {
        break
      }
    }
    set previous $in_net
    if { $block_end ne "" } {
      $out_bterm disconnect
      set previous $old_out
      lappend report [list $k - block [[$block_end getInst] getName] [[$block_end getMTerm] getName]]
    }
    set position 0
    foreach inst [lindex $chains $c] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set out [$qn getNet]
      if { $out eq "NULL" } {
        set out [scan_new_net "scan_chain_${k}_$position"]
        $qn connect $out
      }
      lappend report [list $k $position flop [$inst getName] $domain]
      set previous $out
      incr position
    }
    if { [info exists ::env(SCAN_OUT_LOCKUP)] && $::env(SCAN_OUT_LOCKUP) } {
      set box [$out_bterm getBBox]
      set name "scan_lockup_out_$k"
      set previous [scan_lockup $name $previous $clock_net \
        [expr {[$box xMin] / double($::scan_dbu)}] [expr {[$box yMin] / double($::scan_dbu)}]]
      incr latches
      lappend report [list $k $position lockup $name $domain]
      incr position
    }

    # The scan output's present driver is the RTL's constant or the block
    # ahead of us. The chain's last net also feeds logic, so the port gets a
    # buffer of its own.
    set old_net [$out_bterm getNet]
    if { $old_net ne "NULL" } {
      $out_bterm disconnect
    }
    set port_net [scan_new_net "scan_out_$k"]
    $out_bterm connect $port_net
    set buffer [odb::dbInst_create $::scan_block $::scan_port_buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set box [$out_bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if { $old_net ne "NULL" } {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
        } else {
          utl::error FLW 967 "scan_out\[$k\] also reaches [$inst getName]/[[$iterm getMTerm] getName]."
        }
      }
      odb::dbNet_destroy $old_net
    }
    utl::info FLW 968 "Chain $k on $domain: $position elements."
  }
}

# The new cells get their supply now, so the placed database is complete
global_connect

utl::info FLW 969 "Stitched [dict size $domain_flops] clock domains, $latches lockup latches."

if { [info exists ::env(SCAN_REPORT)] } {
  file mkdir [file dirname $::env(SCAN_REPORT)]
  set file [open $::env(SCAN_REPORT) w]
  puts $file "# chain position kind instance detail (flow/common/scan_stitch.tcl)"
  foreach line $report {
    puts $file [join $line " "]
  }
  close $file
}
