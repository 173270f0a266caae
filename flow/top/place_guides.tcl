# Placement guides in the band, for global placement only
#
# Each unit of the band gets a region that its data flow asks for, and its
# registers and clock gates are found by name and put in it. The logic
# between them has no names of its own and follows by connectivity. The
# rows below the band (the channels) are blocked. place_guides_release.tcl
# removes regions and blockage again after global placement, so that repair
# may still put buffers anywhere, the channels included.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc slice_box { index } {
  set inst [[ord::get_db_block] findInst u_slice$index]
  if { $inst eq "NULL" || ![$inst isFixed] } {
    utl::error FLW 961 "u_slice$index is not placed."
  }
  return [$inst getBBox]
}

# L2 port buffers
# A top port may not meet a slice pin directly, so each L2 port gets a
# buffer in the south strip right above its pin, in one of the strip's rows
# by turns so that neighbours don't overlap. They stay fixed through global
# placement, which would otherwise pull them onto the slices, and
# place_port_buffers.tcl frees them after it.
set die [$block getDieArea]
set strip_top [[slice_box 0] yMin]
set site 54
set strip_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $strip_top && [$box dx] > [[slice_box 0] dx] } {
    lappend strip_y [$box yMin]
  }
}
set strip_y [lsort -integer -unique $strip_y]
set strip_rows [llength $strip_y]
if { $strip_rows < 2 } {
  utl::error FLW 966 "The south strip has $strip_rows rows."
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set placed 0
foreach bterm [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] yMin] != [$die yMin] } {
    continue
  }
  set slice_pins {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend slice_pins $iterm
    }
  }
  if { [llength $slice_pins] == 0 } {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master "l2_port_buffer_$name"]
  set inner [odb::dbNet_create $block "l2_port_$name"]
  $inner setSigType SIGNAL
  foreach iterm $slice_pins {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2 - [$buffer_master getWidth] / 2}]
  set x [expr {$x / $site * $site}]
  set y [lindex $strip_y [expr {$placed % $strip_rows}]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  incr placed
}
utl::info FLW 965 "$placed L2 port buffers in $strip_rows rows of the south strip."

# Band: the rows above the slices that run over the whole row of them (the
# south strip's rows run as wide, below)
set band_bottom [$core yMax]
set slice_top [[slice_box 0] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] > [[slice_box 0] dx] && [$box yMin] >= $slice_top } {
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
  }
}
set band_top [$core yMax]
set band [expr {$band_top - $band_bottom}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set width [$core dx]

# The staging FIFOs take the southern 40% of the band, next to the slice
# pins. The centre, the pass-through stages and the APB keep to the north.
set split [expr {$band_bottom + round(0.4 * $band)}]

# Each guide: name, box and the instance name patterns of its members
set guides {}

# Staging FIFO and band registers above each slice
for { set index 0 } { $index < 8 } { incr index } {
  set box [slice_box $index]
  lappend guides [list stage$index [$box xMin] $band_bottom [$box xMax] $split \
    [list "u_link_tx.u_stage$index.*" "u_edge$index.*"]]
}

# Centre, under the link pins: descriptor queues, allocator, credit
# counters, link input buffers and link output registers, and the reset
# tree that starts there
set half_centre [expr {100 * $dbu}]
lappend guides [list centre [expr {$middle - $half_centre}] $split [expr {$middle + $half_centre}] $band_top \
  {u_link_rx.* u_link_tx.gen_queue* u_link_tx.u_allocator.* u_link_tx.received_*
   u_link_tx.link_tx_* u_link_tx.*busy* u_link_tx.gen_status* u_reset_control.* u_core_reset_sync.*}]

# Pass-through stages near a quarter and three quarters of the width, 20 um
# wide. The input and output segments have the period less the 470 ps
# outside budget and the middle one a whole period, so the middle segment
# gets half the wire.
set half_stage [expr {10 * $dbu}]
foreach stage {1 2} fraction {0.25 0.75} {
  set x [expr {[$core xMin] + round($fraction * $width)}]
  lappend guides [list xq$stage [expr {$x - $half_stage}] $split [expr {$x + $half_stage}] $band_top \
    [list "u_xq_pipe.u_stage$stage.*"]]
}

# APB bridge and register file at the west end, 40 um wide
lappend guides [list apb [$core xMin] $split [expr {[$core xMin] + 40 * $dbu}] $band_top {u_apb_regs.*}]

# Some registers stay free, so that timing-driven placement can put them
# part of the way along a long wire: the launch registers at the head of
# each staging FIFO (towards the link muxes at the centre), the register
# file's capture of each slice's drop pulse (from as far as the east end),
# and the l2_up register (down to its pin at the foot of a channel).
set free_patterns {u_link_tx.u_stage*.launch_* u_apb_regs.u_register_file.drop_pulse* u_reset_control.l2_up*}

proc is_free { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Regions and their members
foreach entry $guides {
  lassign $entry name x1 y1 x2 y2 patterns
  set region [odb::dbRegion_create $block frg_guide_$name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set count 0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [$inst getRegion] ne "NULL" } {
      continue
    }
    set inst_name [$inst getName]
    if { [is_free $inst_name $free_patterns] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $inst_name] } {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 962 "No instance for the $name guide ($patterns)."
  }
  utl::info FLW 963 [format "Guide %-7s %4d cells in %.1f x %.1f um at (%.1f, %.1f)." $name $count \
    [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Unnamed logic joins the guide of the cells that it alone connects to.
# Nets of more than 16 pins (clock, resets, scan enable, broadcasts) say
# nothing about where a cell belongs and are left out.
for { set pass 0 } { $pass < 6 } { incr pass } {
  set adopted {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [$inst getRegion] ne "NULL" || [is_free [$inst getName] $free_patterns] } {
      continue
    }
    set found [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16 } {
        continue
      }
      foreach other [$net getITerms] {
        set region [[$other getInst] getRegion]
        if { $region ne "NULL" } {
          dict set found [$region getName] $region
        }
      }
    }
    if { [dict size $found] == 1 } {
      lappend adopted $inst [lindex [dict values $found] 0]
    }
  }
  foreach { inst region } $adopted {
    $region addInst $inst
  }
  utl::info FLW 964 "Pass $pass: [expr {[llength $adopted] / 2}] cells join a guide by connectivity."
  if { [llength $adopted] == 0 } {
    break
  }
}

# Strip, channels and margins below the band
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_bottom
