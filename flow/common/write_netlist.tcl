# Netlist of a saved stage without physical-only cells and the named ports
read_db $::env(NETLIST_DB)

set block [ord::get_db_block]
foreach pattern $::env(NETLIST_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
