# Floorplan settings that break the plan

# Route each level's signals up to the other level's top layer
export MAX_ROUTING_LAYER = $(if $(filter vsr_top,$(LEVEL)),Metal5,TopMetal1)
