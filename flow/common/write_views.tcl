# Timing view of a saved stage at one corner, and its abstract
#
# One corner a session: with several loaded, the fast view took the slow
# clock-to-output. The SDC is read without port drivers, which the model
# would count into every arc.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Routed stages carry their clock tree and extracted wires
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" } {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The model carries the clock's source latency, which the top sets itself
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
