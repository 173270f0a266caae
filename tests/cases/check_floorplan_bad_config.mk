# Flow settings that route one layer above the specification's top layer
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7
