# Settings of the small top layout
export CORE_AREA         = 1.080 1.080 631.098 437.670
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
