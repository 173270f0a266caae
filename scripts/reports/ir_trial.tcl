# Trial drop analysis of the top's VDD grid with each slice at one power
#
# For comparing supply abstracts and bump models before a sign-off run: the
# slices draw IR_SLICE_WATTS each and nothing else draws current. Inputs:
# IR_LEFS (technology, cells, slice abstract, SRAM), IR_DEF (the routed
# top), IR_BUMPS (a file of "x y" in um, one bump a line), IR_PAD_OFFSETS
# (um along the strap for each feed point of a bump, "0" for a point),
# IR_VOLTAGE_FILE. The layer resistances are the extraction rules' values
# that the sign-off analysis takes for ASAP7.

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
foreach inst [$block getInsts] {
  set watts [expr {[string match u_slice* [$inst getName]] ? $::env(IR_SLICE_WATTS) : 0.0}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# The bumps become the net's only pins
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(IR_BUMPS)]
foreach line [split [read $file] "\n"] {
  if { [llength $line] != 2 } {
    continue
  }
  lassign $line x y
  foreach offset $::env(IR_PAD_OFFSETS) {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round(($y + $offset) * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - 800}] [expr {$cy - 800}] [expr {$cx + 800}] [expr {$cy + 800}]
  }
}
close $file
$pin setPlacementStatus FIRM
analyze_power_grid -net VDD -voltage_file $::env(IR_VOLTAGE_FILE)
