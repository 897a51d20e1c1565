# Floorplan settings that break the plan

export CORE_UTILIZATION = 60
export MAX_ROUTING_LAYER = TopMetal1
