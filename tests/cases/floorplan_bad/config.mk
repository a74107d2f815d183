# Layout settings with the wrong floorplan targets

export CORE_UTILIZATION  = 60
export CORE_ASPECT_RATIO = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export SCAN_CHAINS       = 1
