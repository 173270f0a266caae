# Before the clock tree: memories off the tree builder's macro tree
#
# The tree builder gives macro clock pins a tree of their own, balanced
# apart from the registers, which left memories well ahead of their
# registers and cost many hold buffers. Their clock pins are taken off here
# and hung on the register tree's nearest leaf net after it is built
# (flow/common/cts_post.tcl).

set ::frg_detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 970 "Macro [$inst getName] has no connected clk pin."
  }
  lappend ::frg_detached_clock_pins [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 971 "Took [llength $::frg_detached_clock_pins] macro clock pins off the tree."
