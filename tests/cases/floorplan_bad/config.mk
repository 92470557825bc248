# Floorplan settings of the bad-input case
export DESIGN_NAME = cse_tile
export PLATFORM = asap7
export CORE_UTILIZATION = 58
export MAX_ROUTING_LAYER = M6
