# DEF and netlist of a saved stage
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
