# After the clock tree
#
# 1. Each memory's clock pin joins the leaf net of the nearest register that
#    the tree's own buffers clock (not a clock gate's), so the memory is
#    clocked with its registers.
# 2. The SDC is read again with ::clock_tree_built set, so that the port
#    budgets count from the mean clock arrival at the registers.
# 3. Hardened blocks' clock pins set by the port reference (FRG_BLOCK_CLOCK_LEAD).
# 4. Setup and hold repair, then legal placement.
#
# FRG_SDC names the SDC: the flow's own variable is unset by now.

set block [ord::get_db_block]
if { ![info exists ::frg_detached_clock_pins] } {
  set ::frg_detached_clock_pins {}
}

# The net at the head of a chain of tree buffers
proc frg_tree_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]] } {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Register leaf nets that a tree buffer drives, by the net at their root
set leaves {}
set roots [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { ![dict exists $roots [$net getName]] } {
    dict set roots [$net getName] [frg_tree_root $net]
  }
  set box [$inst getBBox]
  lappend leaves [list [$box xCenter] [$box yCenter] $net [dict get $roots [$net getName]]]
}

# Each memory joins a leaf of the tree that its own clock net heads
foreach entry $::frg_detached_clock_pins {
  lassign $entry inst old_net_name
  set pin [$inst findITerm clk]
  set xy [$pin getAvgXY]
  if { [lindex $xy 0] } {
    set px [lindex $xy 1]
    set py [lindex $xy 2]
  } else {
    set box [$inst getBBox]
    set px [$box xCenter]
    set py [$box yCenter]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net root
    if { $root ne $old_net_name } {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 972 "No register leaf under $old_net_name for [$inst getName]/clk."
  }
  # A leaf buffer of its own, beside the memory and driven as the leaf's is,
  # so that the leaf's registers keep their slew
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set index [llength [info vars ::frg_macro_leaf_*]]
  set ::frg_macro_leaf_$index 1
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$index"]
  set leaf_net [odb::dbNet_create $block "clknet_macro_$index"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 973 "[$inst getName]/clk on a copy of the leaf buffer of [$best getName] under $old_net_name."
}

# The SDC picks the register nearest the mean clock arrival as the port
# reference, so the wires are estimated before it is read
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FRG_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hardened blocks' clock pins, set by the port reference
# The tree builder balances a block by the insertion in its timing view,
# which left the slices' pins 25 ps apart at SS, and the earliest slices'
# registers ahead of the top's: their L2 inputs missed setup by up to 22 ps.
# A block's registers clock on average FRG_BLOCK_CLOCK_LEAD ps after its
# pin, less the margin that its inputs want, so each block pin should reach
# that long before the port reference register. A pin that is more than
# half a buffer early gets delay buffers.
if { [info exists ::env(FRG_BLOCK_CLOCK_LEAD)] } {
  set reference_pin [lindex [at_mean_arrival clk] end]
  set reference [get_property $reference_pin arrival_max_rise]
  set target [expr {$reference - $::env(FRG_BLOCK_CLOCK_LEAD)}]
  utl::info FLW 974 "Port reference [get_full_name $reference_pin] at [format %.1f $reference] ps: block clock pins at [format %.1f $target] ps."
  set added 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set owner [$inst getName]
    set pin [get_pins $owner/clk]
    set before [get_property $pin arrival_max_rise]
    for { set step 0 } { $step < 4 } { incr step } {
      if { $target - [get_property $pin arrival_max_rise] < 12.0 } {
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $owner/clk] \
        -buffer_name clkdly_${owner}_$step -net_name clknet_dly_${owner}_$step
      [[$inst findITerm clk] getNet] setSigType CLOCK
      estimate_parasitics -placement
      incr added
    }
    utl::info FLW 975 "$owner/clk at [format %.1f $before] ps, now [format %.1f [get_property $pin arrival_max_rise]] ps."
  }
  utl::info FLW 976 "$added delay buffers on hardened blocks' clock pins."
}

repair_timing_helper
detailed_placement
check_placement -verbose
