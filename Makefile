# Meltwater-VSR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

export PROJECT_ROOT := $(CURDIR)
export BUILD_ROOT ?= build
export NUM_CORES ?= 8

STAGES := $(MAKE) --no-print-directory -f flow/stages.mk

.PHONY: all vsr_despreader vsr_top signoff signoff-vsr_despreader signoff-vsr_top checks checks-bad handoff \
	ci-flow ci-early ci-floorplan rc-calibration

all: vsr_despreader vsr_top

# Levels to GDS, the partition with its abstract and timing views first
vsr_despreader:
	$(STAGES) LEVEL=vsr_despreader gds views clocks image

vsr_top: vsr_despreader
	$(STAGES) LEVEL=vsr_top gds image

# Sign-off of each level in every mode, the partition first, since the top's run needs its verdict
SIGNOFF_JOBS ?= $(NUM_CORES)
signoff-vsr_despreader: vsr_despreader
	signoff run signoff/vsr_despreader.toml -j $(SIGNOFF_JOBS)

signoff-vsr_top: vsr_top signoff-vsr_despreader
	signoff run signoff/vsr_top.toml -j $(SIGNOFF_JOBS)

# Hand-off views of both levels: GDS, abstract, Liberty per corner, netlists, parasitics and constraints, with a
# manifest (scripts/handoff.mk). HANDOFF_RUN names the run in the manifest.
handoff: vsr_top
	$(MAKE) --no-print-directory handoff-views

# The project's own checks on the routed levels, after sign-off has written its netlists and parasitics
CHECK_TARGETS := scan-sim reset-sim idle-power flat-timing hold-area level-clocks level-floorplan
checks:
	$(MAKE) --no-print-directory -k $(CHECK_TARGETS)

# Each of those checks on its bad input, which it must reject
checks-bad:
	$(MAKE) --no-print-directory -k scan-sim-bad reset-sim-bad idle-power-bad layout-checks-bad

signoff: signoff-vsr_despreader signoff-vsr_top
	$(MAKE) --no-print-directory checks

# Wire model calibration: the tree and global-route stages' estimates of a routed level against sign-off's extraction,
# under the platform's figures and the flow's own (flow/rc.tcl)
CAL_LEVEL ?= vsr_top
CAL_SPEF ?= $(BUILD_ROOT)/signoff/$(CAL_LEVEL)/parasitics/slow_1p08V_125C.spef
CAL_PLATFORM_CLOCK_LAYER ?= $(if $(filter vsr_top,$(CAL_LEVEL)),Metal5,)
CAL := $(BUILD_ROOT)/rc_calibration/$(CAL_LEVEL)
CAL_STAGE = PROJECT_ROOT=$(CURDIR) $(STAGES) LEVEL=$(CAL_LEVEL) SCRIPT=scripts/rc_calibration.tcl \
	CAL_PLATFORM_CLOCK_LAYER=$(CAL_PLATFORM_CLOCK_LAYER)
rc-calibration:
	test -r $(CAL_SPEF)
	mkdir -p $(CAL)
	$(CAL_STAGE) CAL_ODB=$(BUILD_ROOT)/$(CAL_LEVEL)/final.odb CAL_SPEF=$(CAL_SPEF) CAL_OUT=$(CAL)/routed script \
	    > $(CAL)/routed.log 2>&1 & \
	for rc in platform flow; do \
	    $(CAL_STAGE) CAL_ODB=$(BUILD_ROOT)/$(CAL_LEVEL)/6_cts.odb CAL_SPEF= CAL_RC=$$rc CAL_ESTIMATE=placement \
	        CAL_OUT=$(CAL)/cts_$$rc script > $(CAL)/cts_$$rc.log 2>&1 & \
	    $(CAL_STAGE) CAL_ODB=$(BUILD_ROOT)/$(CAL_LEVEL)/7_grt.odb CAL_SPEF= CAL_RC=$$rc CAL_ESTIMATE=global_routing \
	        CAL_OUT=$(CAL)/grt_$$rc script > $(CAL)/grt_$$rc.log 2>&1 & \
	done; \
	wait
	python3 scripts/rc_calibration.py --routed-spef $(CAL_SPEF) --routed $(CAL)/routed --grt $(CAL)/grt_platform \
	    --estimate "tree, platform=$(CAL)/cts_platform" --estimate "tree, flow=$(CAL)/cts_flow" \
	    --estimate "route, platform=$(CAL)/grt_platform" --estimate "route, flow=$(CAL)/grt_flow" | tee $(CAL)/report.txt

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
include scripts/checks.mk
include scripts/layout_checks.mk
include scripts/handoff.mk
