# Static drop on both rails of a saved top stage, fed from a bump grid
#
# The slices are loaded by a fixed power each, at their M7 pins. The band's
# cells take the power of their own switching at the given input activity.
# Before the clock tree there is no clock power, so the figure is a floor.

foreach lib $::env(GRID_LIBS) {
  read_liberty $lib
}
read_db $::env(GRID_DB)
read_sdc $::env(GRID_SDC)
source $::env(GRID_RC)
estimate_parasitics -placement

set_power_activity -input -activity $::env(GRID_ACTIVITY)
report_power > $::env(GRID_REPORT).power.rpt

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "frg_slice" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(GRID_SLICE_POWER)
  }
}

set_pdnsim_source_settings -bump_dx $::env(GRID_BUMP_PITCH) -bump_dy $::env(GRID_BUMP_PITCH)
set_pdnsim_net_voltage -net VDD -voltage $::env(GRID_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -source_type BUMPS -voltage_file $::env(GRID_REPORT).VDD.csv
analyze_power_grid -net VSS -source_type BUMPS -voltage_file $::env(GRID_REPORT).VSS.csv
