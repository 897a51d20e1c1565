# Despreader layout settings

# Floorplan
# The outline is frozen (flow/floorplan_vsr_despreader.tcl); CORE_UTILIZATION is the specification's starting
# utilization, which the floorplan check holds the level to. The floorplan stops when the synthesized cells and SRAMs
# take more of the frozen core than FLOORPLAN_MAX_UTILIZATION: scan, the tree and the repairs add about 16 points
# before routing ends (53.0% at the floorplan, 69.3% routed, release-1), so 56% is the most that leaves the 72% at
# which the router stays clean.
export CORE_UTILIZATION = 53
export FLOORPLAN_MAX_UTILIZATION = 56
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export DECODER_PASSAGE = 120
export BUFFER_CHANNEL = 100
export MACRO_HALO = 10
export PIN_KEEPOUT = 30

# Placement
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.65
