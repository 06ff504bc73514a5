export PARTITION_UTILIZATION = 53
export PARTITION_LANE_CHANNEL = 24.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SCAN_CHAINS = 8

# Signal routing allowed on M7, above the partition's top layer
export MAX_ROUTING_LAYER = M7
