# Flow stages of one level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include $(PROJECT_ROOT)/flow/$(LEVEL).mk
include $(PROJECT_ROOT)/flow/$(LEVEL).layout.mk
include $(PROJECT_ROOT)/flow/$(LEVEL).cts.mk
include $(PROJECT_ROOT)/flow/$(LEVEL).eco.mk
ifneq ($(BAD_SETTINGS),)
include $(BAD_SETTINGS)
endif

export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export LEVEL
export LEVEL_DIR := $(PROJECT_ROOT)/$(BUILD_ROOT)/$(LEVEL)
export FUNC_SDC = $(PROJECT_ROOT)/constraints/$(LEVEL).func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/$(LEVEL).shift.sdc

# Sources as the design description lists them
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))'))
export RTL_FILES

D := $(BUILD_ROOT)/$(LEVEL)
ORFS_WORK := $(LEVEL_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(LEVEL)/base
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
STAMP := flow/stamp.sh
FLOW := flow/setup.tcl flow/rc.tcl flow/corner_rc.tcl flow/tracks.tcl flow/$(LEVEL).layout.mk

.PHONY: synth floorplan scan pdn place cts grt grt-diagnose route eco final gds views clocks image gate floorplan-check floorplan-check-bad check-part FORCE
synth: $(D)/1_synth.v
floorplan: $(D)/2_floorplan.odb
scan: $(D)/3_scan.odb
pdn: $(D)/4_pdn.odb
place: $(D)/5_place.odb
cts: $(D)/6_cts.odb
grt: $(D)/7_grt.odb
route: $(D)/8_route.odb
eco: $(D)/9_eco.odb
final: $(D)/final.odb
gds: $(D)/final.gds
views: $(D)/views/$(LEVEL).lef
clocks: $(D)/views/$(LEVEL).clocks.txt
image: $(D)/final.png

# Each stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content, not new dates.
$(D)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) flow/kit.mk flow/$(LEVEL).mk $(SYNTH_HOOK)

$(D)/floorplan.stamp: $(D)/synth.stamp FORCE
	@$(STAMP) $@ $< $(FLOW) $(FUNC_SDC) flow/floorplan_$(LEVEL).tcl flow/pin_plan.tcl flow/pins_$(LEVEL).tcl $(BLOCK_LEFS)

$(D)/scan.stamp: $(D)/floorplan.stamp FORCE
	@$(STAMP) $@ $< flow/scan.tcl

$(D)/pdn.stamp: $(D)/scan.stamp FORCE
	@$(STAMP) $@ $< flow/pdn_$(LEVEL).tcl

$(D)/place.stamp: $(D)/pdn.stamp FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/stitch.tcl flow/reset_tree.tcl flow/chains_$(LEVEL).tcl flow/report.tcl

$(D)/cts.stamp: $(D)/place.stamp FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/clocks.tcl flow/hold.tcl flow/hold_shift.tcl flow/$(LEVEL).cts.mk $(SHIFT_SDC) \
	    $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)

$(D)/grt.stamp: $(D)/cts.stamp FORCE
	@$(STAMP) $@ $< flow/grt.tcl flow/grt_layers.tcl flow/hold.tcl flow/routing.tcl

$(D)/route.stamp: $(D)/grt.stamp FORCE
	@$(STAMP) $@ $< flow/drt.tcl flow/routing.tcl

$(D)/eco.stamp: $(D)/route.stamp FORCE
	@$(STAMP) $@ $< flow/eco.sh flow/eco.tcl flow/extract.tcl flow/hold.tcl flow/routing.tcl flow/grt_layers.tcl \
	    flow/eco_shift.tcl flow/$(LEVEL).eco.mk $(ECO_LEVEL_INPUTS)

$(D)/eco_2.stamp: $(D)/eco.stamp FORCE
	@$(STAMP) $@ $<

$(D)/eco_3.stamp: $(D)/eco_2.stamp FORCE
	@$(STAMP) $@ $<

# The final database comes from the route stage, or from the last timing ECO round on the routed database
# (flow/final.sh). The level sets its rounds in ECO_ROUNDS (flow/<level>.eco.mk), 1 to 3: the first starts from the
# detailed route, each later one from the round before. A level whose final database comes from an ECO round counts
# that round's inputs too. Both levels take the ECO: on top-route-3 it took setup from -1.007 to -0.254 ns, routed and
# extracted (top-route-4), and the partition needs its clock slew repair on the routed wires (despreader-route-10).
ECO_ROUNDS ?= 1
ifeq ($(filter 1 2 3,$(ECO_ROUNDS)),)
$(error ECO_ROUNDS is $(ECO_ROUNDS), not 1, 2 or 3)
endif
ECO_STAGES := 9_eco $(if $(filter 2 3,$(ECO_ROUNDS)),9_eco_2) $(if $(filter 3,$(ECO_ROUNDS)),9_eco_3)
FINAL_SOURCE ?= $(lastword $(ECO_STAGES))
export FINAL_SOURCE
FINAL_STAMP := $(if $(filter 8_route,$(FINAL_SOURCE)),route,$(patsubst 9_%,%,$(FINAL_SOURCE)))
$(D)/final.stamp: $(D)/$(FINAL_STAMP).stamp FORCE
	@$(STAMP) $@ $< flow/final.sh flow/final.tcl flow/corner_rc.tcl flow/eco_guard.py

$(D)/gds.stamp: $(D)/final.stamp FORCE
	@$(STAMP) $@ $< flow/gds.sh $(BLOCK_GDS)

$(D)/views.stamp: $(D)/final.stamp FORCE
	@$(STAMP) $@ $< flow/views.tcl flow/corner_rc.tcl

$(D)/clocks.stamp: $(D)/views.stamp FORCE
	@$(STAMP) $@ $< flow/block_clocks.tcl flow/corner_rc.tcl

# Synthesis
$(D)/1_synth.v: $(D)/synth.stamp
	rm -rf $(ORFS_WORK)
	mkdir -p $(D)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL).mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(NUM_CORES) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(D)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	# Drop the parameter values that synthesis writes on black-box instances. OpenSTA can't read them, and the
	# hardened partition is built with its defaults, which are the values written.
	for box in $(SYNTH_BLACKBOXES); do \
	    perl -0pi -e "s/\\b$$box #\\(\\n.*?\\n  \\) /$$box /gs" $@.tmp; \
	done
	mv $@.tmp $@

# Own stages
$(D)/2_floorplan.odb: $(D)/floorplan.stamp $(D)/1_synth.v
	$(OPENROAD) flow/floorplan_$(LEVEL).tcl 2>&1 | tee $(D)/logs/2_floorplan.log

$(D)/3_scan.odb: $(D)/scan.stamp $(D)/2_floorplan.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(D)/logs/3_scan.log

$(D)/4_pdn.odb: $(D)/pdn.stamp $(D)/3_scan.odb
	$(OPENROAD) flow/pdn_$(LEVEL).tcl 2>&1 | tee $(D)/logs/4_pdn.log

$(D)/5_place.odb: $(D)/place.stamp $(D)/4_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(D)/logs/5_place.log

$(D)/6_cts.odb: $(D)/cts.stamp $(D)/5_place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(D)/logs/6_cts.log
	$(OPENROAD) flow/hold_shift.tcl 2>&1 | tee $(D)/logs/6_cts_shift.log

$(D)/7_grt.odb: $(D)/grt.stamp $(D)/6_cts.odb
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(D)/logs/7_grt.log

$(D)/8_route.odb: $(D)/route.stamp $(D)/7_grt.odb
	$(OPENROAD) flow/drt.tcl 2>&1 | tee $(D)/logs/8_route.log

# Timing ECO rounds (flow/eco.sh)
$(D)/9_eco.odb: $(D)/eco.stamp $(D)/8_route.odb
	OPENROAD="$(OPENROAD)" flow/eco.sh 8_route 9_eco eco $(if $(filter 9_eco,$(lastword $(ECO_STAGES))),1,0)

$(D)/9_eco_2.odb: $(D)/eco_2.stamp $(D)/9_eco.odb
	OPENROAD="$(OPENROAD)" flow/eco.sh 9_eco 9_eco_2 eco2 $(if $(filter 9_eco_2,$(lastword $(ECO_STAGES))),1,0)

$(D)/9_eco_3.odb: $(D)/eco_3.stamp $(D)/9_eco_2.odb
	OPENROAD="$(OPENROAD)" flow/eco.sh 9_eco_2 9_eco_3 eco3 1

# The final database, from the last ECO round that its guard accepts (flow/final.sh)
$(D)/final.odb: $(D)/final.stamp $(D)/$(FINAL_SOURCE).odb
	OPENROAD="$(OPENROAD)" flow/final.sh $(FINAL_SOURCE) $(ECO_STAGES)

$(D)/final.gds: $(D)/gds.stamp $(D)/final.odb
	flow/gds.sh 2>&1 | tee $(D)/logs/gds.log

# Global route that lets overflow stand, to map the congestion of a level that does not route
grt-diagnose: $(D)/6_cts.odb
	GRT_DIAGNOSE=1 $(OPENROAD) flow/grt.tcl 2>&1 | tee $(D)/logs/7_grt_diagnose.log
	python3 flow/congestion_map.py $(D)/reports/7_grt_congestion.rpt $(D)/reports/7_grt_outlines.txt \
	    $(D)/7_grt_congestion.png

# Abstract and timing views, one session for each corner
$(D)/views/$(LEVEL).lef: $(D)/views.stamp $(D)/final.odb
	mkdir -p $(D)/views
	for corner in slow typ fast; do \
	    CORNERS=$$corner VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(D)/logs/views_$$corner.log; \
	done

# Register clock arrival behind the level's clock pins, for the level above it (flow/block_clocks.tcl)
$(D)/views/$(LEVEL).clocks.txt: $(D)/clocks.stamp $(D)/views/$(LEVEL).lef
	$(OPENROAD) flow/block_clocks.tcl 2>&1 | tee $(D)/logs/block_clocks.log

$(D)/final.png: $(D)/final.odb flow/image.py
	klayout -zz -r flow/image.py 2>&1 | tee $(D)/logs/image.log

# Flow gate in both modes
gate: $(D)/5_place.odb
	for mode in func shift; do \
	    GATE_MODE=$$mode $(OPENROAD) flow/gate.tcl 2>&1 | tee $(D)/logs/gate_$$mode.log; \
	done

# Floorplan and scan targets, on the database that placement reads and on the placed one
CHECK_START ?= $(LEVEL_DIR)/4_pdn.odb
CHECK_PLACED ?= $(LEVEL_DIR)/5_place.odb
CHECK_PENDING ?= $(PROJECT_ROOT)/signoff/pending
export CHECK_START CHECK_PLACED CHECK_PENDING
floorplan-check: $(D)/5_place.odb
	for part in floorplan placed; do \
	    CHECK_PART=$$part $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(D)/logs/check_$$part.log; \
	done

# The same check on the bad settings, starting netlists and layout of tests/cases, which it must reject: a start
# moved to 65% with an empty pending list, the netlist from before the scan flops, and a broken placed layout. The
# good settings and layout must pass first, or a failure that they share would count as a rejection.
define check_rejects
	if $(MAKE) -f flow/stages.mk --no-print-directory CHECK_PART=$(2) CHECK_START=$(3) CHECK_PENDING=$(4) \
	    CHECK_PLACED=$(LEVEL_DIR)/bad_case.odb BAD_SETTINGS=tests/cases/floorplan_bad_settings.mk check-part 2>&1 | \
	    tee $(D)/logs/check_bad_$(1).log; then \
	    echo "check: the bad $(1) case passed"; exit 1; \
	fi
	echo "check: the bad $(1) case was rejected, as it must be"
endef
floorplan-check-bad: floorplan-check
	@echo "check: the good settings and layout pass, judging the bad cases"
	$(OPENROAD) tests/cases/floorplan_bad_layout.tcl 2>&1 | tee $(D)/logs/check_bad_case.log
	BAD_START_FROM=$(LEVEL_DIR)/4_pdn.odb BAD_START_TO=$(LEVEL_DIR)/bad_start.odb BAD_START_PERCENT=65 \
	    $(OPENROAD) tests/cases/floorplan_bad_start.tcl 2>&1 | tee $(D)/logs/check_bad_start.log
	$(call check_rejects,floorplan,floorplan,$(LEVEL_DIR)/bad_start.odb,/dev/null)
	grep 'FAIL signals route up to .*, not' $(D)/logs/check_bad_floorplan.log
	grep 'FAIL starting utilization .* over the frozen outline' $(D)/logs/check_bad_floorplan.log
	grep 'FAIL starting utilization .* lists no' $(D)/logs/check_bad_floorplan.log
	$(call check_rejects,before_scan,floorplan,$(LEVEL_DIR)/2_floorplan.odb,$(CHECK_PENDING))
	grep 'holds no scan flop' $(D)/logs/check_bad_before_scan.log
	$(call check_rejects,placed,placed,$(CHECK_START),$(CHECK_PENDING))
	grep 'FAIL chain [0-9]* does not end at scan_out' $(D)/logs/check_bad_placed.log
	grep 'FAIL .* scan flops are on no chain or on several' $(D)/logs/check_bad_placed.log
ifeq ($(LEVEL),vsr_top)
	grep "FAIL port dec0_sym_rd_en is on the 'top' edge" $(D)/logs/check_bad_placed.log
	grep 'FAIL partition u_part1 stands at y = .*, not on its row' $(D)/logs/check_bad_placed.log
	grep 'FAIL cell scan_gate_4 lies in the keep-out of u_part2$$' $(D)/logs/check_bad_placed.log
	grep 'FAIL port buffer .* of scan_out\[0\] lies in the keep-out of u_part3 outside the port buffer row' \
	    $(D)/logs/check_bad_placed.log
	grep 'FAIL port buffer .* of scan_out\[1\] lies in the keep-out of u_part2, not of u_part3' \
	    $(D)/logs/check_bad_placed.log
	grep 'FAIL port buffer .* of dec1_sym_rd_en lies in the keep-out of u_part0, not below u_part1' \
	    $(D)/logs/check_bad_placed.log
	grep 'FAIL port buffer .* of dec1_sym_rd_en stands at .*, not in the row below u_part1' $(D)/logs/check_bad_placed.log
	grep 'FAIL port buffer .* of dec2_enc_wr_en stands at .*, not in the row below u_part2' $(D)/logs/check_bad_placed.log
	grep 'FAIL 2 decoder ports lack one port buffer' $(D)/logs/check_bad_placed.log
else
	grep "FAIL port dec_sym_rd_en is on the 'top' edge" $(D)/logs/check_bad_placed.log
	grep 'FAIL the symbol ring is R0, not MX' $(D)/logs/check_bad_placed.log
endif

check-part:
	$(OPENROAD) flow/check_floorplan.tcl

FORCE:

# One script in the level's settings, for the project's own analyses of its stages
.PHONY: script
script:
	$(OPENROAD) $(SCRIPT)
