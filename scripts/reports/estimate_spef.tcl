# Placement estimate of a level's parasitics, for flat timing before it is routed

foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

# Clocks only, so that clock nets take the clock layer's values
set ::clock_tree_built 0
read_sdc $::env(ESTIMATE_SDC)
source $::env(ESTIMATE_RC)

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimate_spef: wrote $::env(ESTIMATE_SPEF) from $::env(ESTIMATE_DEF)"
