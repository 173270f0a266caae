# Effective SDC of one mode on the routed layout

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)

# The port budgets count from the registers' mean clock arrival, which
# needs the tree and its extracted wires before the SDC is read
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdc -no_timestamp $::env(SDC_OUT)
