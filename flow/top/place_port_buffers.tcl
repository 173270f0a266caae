# L2 port buffers free again after global placement
#
# place_guides.tcl put them in the south strip, fixed, so that global
# placement could not move them. Legalization and repair may now adjust
# them.

set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match l2_port_buffer_* [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
    incr freed
  }
}
if { $freed == 0 } {
  utl::error FLW 981 "No L2 port buffer to free."
}
utl::info FLW 982 "$freed L2 port buffers free for legalization and repair."
