export TOP_CHANNEL = 12.0
export TOP_PIN_TRACKS = 0.012 0.048
export TOP_ASPECT = 1.6
export TOP_SPINE_MIN = 46.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export PLACE_DENSITY = 0.35

# Signal routing allowed on M8, which carries the top's power
export MAX_ROUTING_LAYER = M8
