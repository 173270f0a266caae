# Wires between a port and a slice pin alone stay as they are
#
# The L2 ports sit right below their slice pins, 2 um apart, and the slice
# buffers and times them itself. No row lies between, so any buffer that
# repair puts on such a net lands in a channel and drags the wire sideways
# along the die's edge.

set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || [llength [$net getBTerms]] != 1 } {
    continue
  }
  if { ![[[[lindex $iterms 0] getInst] getMaster] isBlock] } {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
utl::info FLW 980 "Kept $kept port-to-slice nets as they are."
