# Despreader layout settings

# Floorplan
export CORE_UTILIZATION = 53
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export DECODER_PASSAGE = 120
export BUFFER_CHANNEL = 100
export MACRO_HALO = 10
export PIN_KEEPOUT = 30

# Placement
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.65
