# Meltwater-VSR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

export PROJECT_ROOT := $(CURDIR)
export BUILD_ROOT ?= build
export NUM_CORES ?= 8

STAGES := $(MAKE) --no-print-directory -f flow/stages.mk

.PHONY: all vsr_despreader vsr_top ci-flow ci-early ci-floorplan

all: vsr_despreader vsr_top

# Levels through placement
vsr_despreader:
	$(STAGES) LEVEL=vsr_despreader place views image

vsr_top: vsr_despreader
	$(STAGES) LEVEL=vsr_top place image

# Single stages, for example 'make vsr_despreader.floorplan'
vsr_despreader.%:
	$(STAGES) LEVEL=vsr_despreader $*

vsr_top.%:
	$(STAGES) LEVEL=vsr_top $*

# CI: the partition through global placement, held to the flow gate
ci-flow:
	$(STAGES) LEVEL=vsr_despreader place gate

# CI: each level's constraints and taps before routing
ci-early: ci-flow
	$(STAGES) LEVEL=vsr_top synth
	signoff run signoff/vsr_despreader.toml -j $(NUM_CORES) --early $(BUILD_ROOT)/vsr_despreader/5_place.odb \
	    --out $(BUILD_ROOT)/vsr_despreader/early
	signoff run signoff/vsr_top.toml -j $(NUM_CORES) --early $(BUILD_ROOT)/vsr_top/1_synth.v \
	    --out $(BUILD_ROOT)/vsr_top/early

# CI: the placed partition and the flow's settings against the floorplan and scan targets
ci-floorplan: ci-flow
	$(STAGES) LEVEL=vsr_despreader floorplan-check

include verify.mk
