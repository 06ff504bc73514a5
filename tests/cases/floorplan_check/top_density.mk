export TOP_CHANNEL = 12.0
export TOP_PIN_TRACKS = 0.012 0.048
export TOP_ASPECT = 1.6
export TOP_SPINE_MIN = 46.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# A placement density of 0.05%, under the share of the spine that any placed top fills
export PLACE_DENSITY = 0.0005
