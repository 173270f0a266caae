# Faults for check_floorplan to find, one for each rule named in the make target

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc first_inst { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  error "No instance matches $pattern."
}

# orientation: the west reorder-buffer bank turned back to R0
set turned [first_inst *u_rob_ram1*]
set turned_box [$turned getBBox]
set turned_x [$turned_box xMin]
set turned_y [$turned_box yMin]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation $turned_x $turned_y
$turned setPlacementStatus FIRM

# keep-out: a cell pushed against a tag-state macro
set tag_box [[first_inst *u_tag_ram0*] getBBox]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    $inst setLocation [expr {[$tag_box xMin] - 500}] [$tag_box yMin]
    break
  }
}

# pins: an L2 port moved to the north edge
set bterm [$block findBTerm l2_rsp_valid]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set length [$box getDY]
  set x [$box xMin]
  odb::dbBPin_destroy $bpin
}
set moved [odb::dbBPin_create $bterm]
set top [[$block getDieArea] yMax]
odb::dbBox_create $moved $layer $x [expr {$top - $length}] [expr {$x + $width}] $top
$moved setPlacementStatus FIRM

# scan and supply: a plain flop left in, unpowered, and a scan flop with SI open
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] damage_plain_flop]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && [$inst getName] ne "damage_plain_flop" } {
    [$inst findITerm SI] disconnect
    break
  }
}

# taps: the taps of the first row removed
set row [lindex [$block getRows] 0]
set row_box [$row getBBox]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [string match TAPCELL* [[$inst getMaster] getName]] && [$box yMin] == [$row_box yMin]
       && [$box xMin] >= [$row_box xMin] && [$box xMin] < [$row_box xMax] } {
    odb::dbInst_destroy $inst
  }
}
