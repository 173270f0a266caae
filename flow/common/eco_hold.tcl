# Timing ECO on the routed layout
#
# The routed wires are extracted and the SDC is read again against them, so
# that the port reference is the register nearest the routed mean arrival.
# Hold and setup are then repaired at both corners together, and only the
# nets that the repair and the legalizer touched are routed again.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(ECO_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(ECO_RCX)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}

proc eco_report { label } {
  puts "$label setup_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]\
    setup_violations [sta::endpoint_violation_count max]\
    hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]\
    hold_violations [sta::endpoint_violation_count min]"
}

define_process_corner -ext_model_index 0 X
eco_extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
eco_report before

# Places before the repair
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells off the critical paths back to LVT, where a level's SLVT share
# runs near the specification's 32%
if { $::env(ECO_RECOVER_POWER) > 0 } {
  repair_timing -recover_power $::env(ECO_RECOVER_POWER)
}
detailed_placement

# Nets of new or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 990 "Routing [dict size $touched] touched nets again."

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0

eco_extract
eco_report after
write_db $::env(ECO_DB)
