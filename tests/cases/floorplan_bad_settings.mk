# Floorplan settings that break the plan

export MAX_ROUTING_LAYER = TopMetal1
