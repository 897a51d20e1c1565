# Layout checks of the routed levels

SHELL := /bin/bash
BUILD_ROOT ?= build
NUM_CORES ?= 4
PROJECT_ROOT ?= $(CURDIR)

LAYOUT_CHECKS_DIR ?= $(BUILD_ROOT)/layout_checks
LAYOUT_THREADS ?= $(NUM_CORES)
LAYOUT_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LAYOUT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LAYOUT_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
LAYOUT_PARTITIONS = u_part0 u_part1 u_part2 u_part3
LAYOUT_OPENROAD = openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

.PHONY: layout-checks layout-checks-bad flat-timing flat-timing-bad hold-area hold-area-bad \
	level-clocks level-clocks-bad level-floorplan level-floorplan-bad

layout-checks:
	$(MAKE) --no-print-directory -f scripts/layout_checks.mk -k flat-timing hold-area level-clocks level-floorplan

layout-checks-bad:
	$(MAKE) --no-print-directory -f scripts/layout_checks.mk flat-timing-bad hold-area-bad level-clocks-bad \
	    level-floorplan-bad

# Flat timing
# Each level's final netlist and parasitics, as sign-off writes them into its output folder
FLAT_DIR = $(LAYOUT_CHECKS_DIR)/flat
FLAT_TOP_OUT ?= $(BUILD_ROOT)/signoff/vsr_top
FLAT_PART_OUT ?= $(BUILD_ROOT)/signoff/vsr_despreader
FLAT_MODES = func shift
FLAT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_SPEF ?= yes
FLAT_TREE_BUILT ?= 1
FLAT_INSERTION_LIMIT = 5.1
FLAT_SKEW_LIMIT = 0.8
FLAT_ENV = FLAT_KIT_LIB=$(LAYOUT_KIT_LIB) FLAT_SRAM_LIB=$(LAYOUT_SRAM_LIB) FLAT_MACROS="$(LAYOUT_MACROS)" \
	FLAT_PARTITIONS="$(LAYOUT_PARTITIONS)" FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v \
	FLAT_PART_NETLIST=$(FLAT_PART_OUT)/layout/final.v \
	FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/CORNER.spef FLAT_PART_SPEF=$(FLAT_PART_OUT)/parasitics/CORNER.spef \
	FLAT_SPEF=$(FLAT_SPEF) FLAT_TREE_BUILT=$(FLAT_TREE_BUILT) FLAT_CORE_CLOCK=clk_core \
	FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT)
FLAT_STA = sta -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl

# One sta session for each mode and corner; every session runs before the verdict
flat-timing:
	mkdir -p $(FLAT_DIR)
	set -o pipefail; failed=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        echo "flat: session $$mode $$corner"; \
	        env $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/vsr_top.$$mode.sdc \
	            $(FLAT_STA) 2>&1 | tee $(FLAT_DIR)/$$mode.$$corner.log || failed=1; \
	        grep -q ": PASS$$" $(FLAT_DIR)/$$mode.$$corner.log || failed=1; \
	    done; \
	done; \
	grep -h '^flat: ' $(FLAT_DIR)/*.*.log > $(FLAT_DIR)/summary.txt || true; \
	if [ $$failed -ne 0 ]; then echo "flat: FAIL, see $(FLAT_DIR)"; exit 1; fi; \
	echo "flat: PASS in every mode and corner"

# The partition left as a black box and a partition without parasitics must both fail
flat-timing-bad:
	mkdir -p $(FLAT_DIR)
	if env $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C FLAT_SDC=constraints/vsr_top.func.sdc \
	    FLAT_PART_NETLIST=tests/cases/flat_blackbox_partition.v $(FLAT_STA) > $(FLAT_DIR)/bad_blackbox.log 2>&1; then \
	    echo "flat: the black-box case passed"; exit 1; \
	fi
	tail -n 3 $(FLAT_DIR)/bad_blackbox.log
	grep -q 'left as a black box' $(FLAT_DIR)/bad_blackbox.log
	echo "flat: the black-box case failed, as it must"
	if env $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C FLAT_SDC=constraints/vsr_top.func.sdc \
	    FLAT_SPEF=yes \
	    FLAT_PART_SPEF=$(FLAT_DIR)/absent/CORNER.spef $(FLAT_STA) > $(FLAT_DIR)/bad_spef.log 2>&1; then \
	    echo "flat: the case without partition parasitics passed"; exit 1; \
	fi
	tail -n 3 $(FLAT_DIR)/bad_spef.log
	grep -q 'partition parasitics .* can.t be read' $(FLAT_DIR)/bad_spef.log
	echo "flat: the case without partition parasitics failed, as it must"

# Hold-buffer area
HOLD_DIR = $(LAYOUT_CHECKS_DIR)/hold
HOLD_PART_DB ?= $(BUILD_ROOT)/vsr_despreader/final.odb
HOLD_TOP_DB ?= $(BUILD_ROOT)/vsr_top/final.odb
HOLD_LIMIT_PCT = 10
HOLD_ENV = HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT)

hold-area:
	mkdir -p $(HOLD_DIR)
	set -o pipefail; env $(HOLD_ENV) HOLD_PART_DB=$(HOLD_PART_DB) HOLD_TOP_DB=$(HOLD_TOP_DB) \
	    $(LAYOUT_OPENROAD) scripts/hold_area.tcl 2>&1 | tee $(HOLD_DIR)/hold_area.log
	@grep -qx 'hold: PASS' $(HOLD_DIR)/hold_area.log || { echo "hold: no PASS verdict in the log"; exit 1; }

# A partition with hold buffers over the budget must fail, once with the resizer's names and once with the flow's
# delay cell names alone
hold-area-bad:
	mkdir -p $(HOLD_DIR)
	set -o pipefail; for names in resizer flow; do \
	    echo "hold: bad case with $$names names"; \
	    HOLD_BAD_NAMES=$$names HOLD_PART_DB=$(HOLD_PART_DB) HOLD_BAD_DB=$(HOLD_DIR)/bad_case_$$names.odb \
	        $(LAYOUT_OPENROAD) tests/cases/hold_bad_layout.tcl 2>&1 | tee $(HOLD_DIR)/bad_case_$$names.write.log; \
	    if env $(HOLD_ENV) HOLD_PART_DB=$(HOLD_DIR)/bad_case_$$names.odb HOLD_TOP_DB=$(HOLD_TOP_DB) \
	        $(LAYOUT_OPENROAD) scripts/hold_area.tcl > $(HOLD_DIR)/bad_case_$$names.log 2>&1; then \
	        echo "hold: the bad case with $$names names passed"; exit 1; \
	    fi; \
	    grep '^hold: vsr_despreader: .* hold buffers' $(HOLD_DIR)/bad_case_$$names.log; \
	    grep 'MISS vsr_despreader hold buffers' $(HOLD_DIR)/bad_case_$$names.log; \
	    echo "hold: the bad case with $$names names failed, as it must"; \
	done

# Clock insertion delay and skew by level
# A level is held to the limits within a level. The top has no limit of its own for skew, so it is held to the
# flat one, which its registers alone must already meet.
CLOCKS_DIR = $(LAYOUT_CHECKS_DIR)/clocks
CLOCKS_PART_DB ?= $(BUILD_ROOT)/vsr_despreader/final.odb
CLOCKS_TOP_DB ?= $(BUILD_ROOT)/vsr_top/final.odb
CLOCKS_PARTITION_VIEWS ?= $(BUILD_ROOT)/vsr_despreader/views
CLOCKS_INSERTION_LIMIT = 3.0
CLOCKS_PART_SKEW_LIMIT = 0.7
CLOCKS_TOP_SKEW_LIMIT = 0.8
clocks_libs = $(LAYOUT_KIT_LIB)/sg13g2_stdcell_$(1).lib $(foreach macro,$(LAYOUT_MACROS),$(LAYOUT_SRAM_LIB)/$(macro)_$(2).lib)
CLOCKS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PROJECT_ROOT=$(PROJECT_ROOT) CLOCKS_THREADS=$(LAYOUT_THREADS) \
	CLOCKS_CORE_CLOCK=clk_core CLOCKS_INSERTION_LIMIT=$(CLOCKS_INSERTION_LIMIT)
CLOCKS_PART_ENV = $(CLOCKS_ENV) CLOCKS_LEVEL=vsr_despreader CLOCKS_SDC=constraints/vsr_despreader.func.sdc \
	CLOCKS_SLOW_LIBS="$(call clocks_libs,slow_1p08V_125C,slow_1p08V_125C)" \
	CLOCKS_FAST_LIBS="$(call clocks_libs,fast_1p32V_m40C,fast_1p32V_m55C)" \
	CLOCKS_SKEW_LIMIT=$(CLOCKS_PART_SKEW_LIMIT) CLOCKS_OUT=$(CLOCKS_DIR)/vsr_despreader
CLOCKS_TOP_ENV = $(CLOCKS_ENV) CLOCKS_LEVEL=vsr_top CLOCKS_SDC=constraints/vsr_top.func.sdc \
	CLOCKS_SLOW_LIBS="$(call clocks_libs,slow_1p08V_125C,slow_1p08V_125C) $(CLOCKS_PARTITION_VIEWS)/vsr_despreader_slow.lib" \
	CLOCKS_FAST_LIBS="$(call clocks_libs,fast_1p32V_m40C,fast_1p32V_m55C) $(CLOCKS_PARTITION_VIEWS)/vsr_despreader_fast.lib" \
	CLOCKS_SKEW_LIMIT=$(CLOCKS_TOP_SKEW_LIMIT) CLOCKS_OUT=$(CLOCKS_DIR)/vsr_top

level-clocks:
	mkdir -p $(CLOCKS_DIR)
	set -o pipefail; failed=0; \
	env $(CLOCKS_PART_ENV) CLOCKS_DB=$(CLOCKS_PART_DB) $(LAYOUT_OPENROAD) scripts/level_clocks.tcl 2>&1 | \
	    tee $(CLOCKS_DIR)/vsr_despreader.log || failed=1; \
	env $(CLOCKS_TOP_ENV) CLOCKS_DB=$(CLOCKS_TOP_DB) $(LAYOUT_OPENROAD) scripts/level_clocks.tcl 2>&1 | \
	    tee $(CLOCKS_DIR)/vsr_top.log || failed=1; \
	for level in vsr_despreader vsr_top; do \
	    grep -qx "clocks: $$level: PASS" $(CLOCKS_DIR)/$$level.log || { echo "clocks: $$level has no PASS verdict"; failed=1; }; \
	done; \
	exit $$failed

# A partition register hung behind a chain of buffers must fail on skew
level-clocks-bad:
	mkdir -p $(CLOCKS_DIR)
	set -o pipefail; CLOCKS_PART_DB=$(CLOCKS_PART_DB) CLOCKS_BAD_DB=$(CLOCKS_DIR)/bad_case.odb \
	    $(LAYOUT_OPENROAD) tests/cases/clocks_bad_layout.tcl 2>&1 | tee $(CLOCKS_DIR)/bad_case_write.log
	if env $(CLOCKS_PART_ENV) CLOCKS_DB=$(CLOCKS_DIR)/bad_case.odb CLOCKS_OUT=$(CLOCKS_DIR)/bad_case \
	    $(LAYOUT_OPENROAD) scripts/level_clocks.tcl > $(CLOCKS_DIR)/bad_case.log 2>&1; then \
	    echo "clocks: the bad case passed"; exit 1; \
	fi
	grep 'MISS clk_core spread' $(CLOCKS_DIR)/bad_case.log
	echo "clocks: the bad case failed, as it must"

# Utilization and channels by level
# The starting utilization is measured on the netlist that placement reads, and must lie within one point of the
# specification's figure. The routed databases give the channels and the routed utilization.
FLOORPLAN_DIR = $(LAYOUT_CHECKS_DIR)/floorplan
FLOORPLAN_PART_DB ?= $(BUILD_ROOT)/vsr_despreader/final.odb
FLOORPLAN_TOP_DB ?= $(BUILD_ROOT)/vsr_top/final.odb
FLOORPLAN_PART_START_DB ?= $(BUILD_ROOT)/vsr_despreader/4_pdn.odb
FLOORPLAN_TOP_START_DB ?= $(BUILD_ROOT)/vsr_top/4_pdn.odb
FLOORPLAN_ENV = FLOORPLAN_PARTITION=vsr_despreader FLOORPLAN_BANK=RM_IHPSG13_1P_512x64_c2_bm_bist \
	FLOORPLAN_START_TOLERANCE=1.0 FLOORPLAN_CHANNEL_LIMIT=40 FLOORPLAN_BANK_CHANNEL=200
FLOORPLAN_PART_ENV = $(FLOORPLAN_ENV) FLOORPLAN_LEVEL=vsr_despreader FLOORPLAN_START_PCT=53
FLOORPLAN_TOP_ENV = $(FLOORPLAN_ENV) FLOORPLAN_LEVEL=vsr_top FLOORPLAN_START_PCT=52

level-floorplan:
	mkdir -p $(FLOORPLAN_DIR)
	set -o pipefail; failed=0; \
	env $(FLOORPLAN_PART_ENV) FLOORPLAN_DB=$(FLOORPLAN_PART_DB) FLOORPLAN_START_DB=$(FLOORPLAN_PART_START_DB) \
	    $(LAYOUT_OPENROAD) scripts/level_floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/vsr_despreader.log || failed=1; \
	env $(FLOORPLAN_TOP_ENV) FLOORPLAN_DB=$(FLOORPLAN_TOP_DB) FLOORPLAN_START_DB=$(FLOORPLAN_TOP_START_DB) \
	    $(LAYOUT_OPENROAD) scripts/level_floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/vsr_top.log || failed=1; \
	for level in vsr_despreader vsr_top; do \
	    grep -qx "floorplan: $$level: PASS" $(FLOORPLAN_DIR)/$$level.log || \
	        { echo "floorplan: $$level has no PASS verdict"; failed=1; }; \
	done; \
	exit $$failed

# Partition starting netlists moved to 60% and 46%, and a partition channel wider than the limit, must fail
level-floorplan-bad:
	mkdir -p $(FLOORPLAN_DIR)
	set -o pipefail; for percent in 60 46; do \
	    echo "floorplan: starting netlist moved to $$percent%"; \
	    BAD_START_FROM=$(FLOORPLAN_PART_START_DB) BAD_START_TO=$(FLOORPLAN_DIR)/bad_start_$$percent.odb \
	        BAD_START_PERCENT=$$percent $(LAYOUT_OPENROAD) tests/cases/floorplan_bad_start.tcl 2>&1 | \
	        tee $(FLOORPLAN_DIR)/bad_start_$$percent.write.log; \
	    if env $(FLOORPLAN_PART_ENV) FLOORPLAN_DB=$(FLOORPLAN_PART_DB) \
	        FLOORPLAN_START_DB=$(FLOORPLAN_DIR)/bad_start_$$percent.odb $(LAYOUT_OPENROAD) scripts/level_floorplan.tcl \
	        > $(FLOORPLAN_DIR)/bad_start_$$percent.log 2>&1; then \
	        echo "floorplan: the start at $$percent% passed"; exit 1; \
	    fi; \
	    grep 'MISS starting utilization' $(FLOORPLAN_DIR)/bad_start_$$percent.log; \
	    echo "floorplan: the start at $$percent% failed, as it must"; \
	done
	set -o pipefail; FLOORPLAN_TOP_DB=$(FLOORPLAN_TOP_DB) FLOORPLAN_BAD_DB=$(FLOORPLAN_DIR)/bad_case.odb \
	    $(LAYOUT_OPENROAD) tests/cases/floorplan_wide_channel.tcl 2>&1 | tee $(FLOORPLAN_DIR)/bad_case_write.log
	if env $(FLOORPLAN_TOP_ENV) FLOORPLAN_DB=$(FLOORPLAN_DIR)/bad_case.odb \
	    FLOORPLAN_START_DB=$(FLOORPLAN_TOP_START_DB) \
	    $(LAYOUT_OPENROAD) scripts/level_floorplan.tcl > $(FLOORPLAN_DIR)/bad_case.log 2>&1; then \
	    echo "floorplan: the bad case passed"; exit 1; \
	fi
	grep 'MISS channel' $(FLOORPLAN_DIR)/bad_case.log
	echo "floorplan: the bad case failed, as it must"
