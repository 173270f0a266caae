# After the clock tree
#
# 1. Each memory's clock pin joins the leaf net of the nearest register that
#    the tree's own buffers clock (not a clock gate's), so the memory is
#    clocked with its registers.
# 2. The SDC is read again with ::clock_tree_built set, so that the port
#    budgets count from the mean clock arrival at the registers.
# 3. Setup and hold repair, then legal placement.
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
repair_timing_helper
detailed_placement
check_placement -verbose
