# Hand-off views of both levels and their checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
BUILD_ROOT ?= build
PROJECT_ROOT ?= $(CURDIR)

HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD = PROJECT_ROOT=$(PROJECT_ROOT) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = PROJECT_ROOT=$(PROJECT_ROOT) sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON = python3 scripts/handoff_views.py
HANDOFF_LEVELS = vsr_despreader vsr_top
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Run and commit named in the manifest
# A release names its run; the builds default to this run, because make builds both levels from this checkout first.
HANDOFF_RUN ?= local
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . || echo ' with local changes')
HANDOFF_BUILD_vsr_despreader ?= $(HANDOFF_RUN)
HANDOFF_BUILD_vsr_top ?= $(HANDOFF_RUN)

# Routed levels
HANDOFF_LEVEL_DIR_vsr_despreader ?= $(BUILD_ROOT)/vsr_despreader
HANDOFF_LEVEL_DIR_vsr_top ?= $(BUILD_ROOT)/vsr_top

# Parasitic corners
# The kit's OpenRCX deck has one corner. Sign-off extracts once with it and scales the capacitance by timing corner
# (x1.12 slow, x1 typ, x0.88 fast, resistance unscaled), and so do the flow and the hand-off (flow/corner_rc.tcl): one
# extraction per level, written as one parasitics file per timing corner, each read only at its own corner.
HANDOFF_RC_CORNER = nominal
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
handoff_spef = $(HANDOFF_DIR)/$(1)/$(1).$(2).spef

# Timing views by corner
# The SRAMs have no -40 C view, so their -55 C view serves the fast corner.
HANDOFF_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_CELL_CORNER_slow = slow_1p08V_125C
HANDOFF_CELL_CORNER_typ = typ_1p20V_25C
HANDOFF_CELL_CORNER_fast = fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C
HANDOFF_MACROS_vsr_despreader = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
HANDOFF_MACROS_vsr_top = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_BLOCKS_vsr_despreader =
HANDOFF_BLOCKS_vsr_top = vsr_despreader

# Liberty files of a level's cells at a corner: the kit's, its SRAMs' and its partitions' hand-off views
handoff_libs = $(HANDOFF_KIT_LIB)/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(2)).lib \
	$(foreach macro,$(HANDOFF_MACROS_$(1)),$(HANDOFF_SRAM_LIB)/$(macro)_$(HANDOFF_SRAM_CORNER_$(2)).lib) \
	$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(2).lib)

.PHONY: handoff-views handoff-check handoff-check-bad

handoff-views: $(HANDOFF_DIR)/manifest.txt

# Rules of one level
# The abstract, both netlists and the parasitics come from one session on the final database, each timing view from
# a session of its own, since with several corners loaded the fast view gets the slow corner's delays.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_LEVEL_DIR_$(1))/final.odb scripts/handoff_export.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	HANDOFF_LEVEL=$(1) HANDOFF_DB=$$< HANDOFF_OUT=$$(@D) HANDOFF_RC_CORNER=$(HANDOFF_RC_CORNER) \
	    HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    $(HANDOFF_OPENROAD) scripts/handoff_export.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$(1).export.log
	touch $$(@D)/$(1).lef $$(@D)/$(1).pg.v $(foreach corner,$(HANDOFF_CORNERS),$$(@D)/$(1).$(corner).spef)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_LEVEL_DIR_$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF_DIR)/$(1)/$(1).view.sdc: constraints/$(1).func.sdc
	mkdir -p $$(@D)
	grep -v -e '^set_driving_cell ' -e '^set_load ' -e '^set_timing_derate ' $$< > $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).%.spef \
	$(HANDOFF_DIR)/$(1)/$(1).view.sdc scripts/handoff_liberty.tcl scripts/handoff_corner.tcl \
	$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_%.lib)
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$* HANDOFF_DB=$(HANDOFF_LEVEL_DIR_$(1))/final.odb \
	    HANDOFF_LIBS="$$(call handoff_libs,$(1),$$*)" HANDOFF_SPEF=$$(call handoff_spef,$(1),$$*) \
	    HANDOFF_VIEW_SDC=$(HANDOFF_DIR)/$(1)/$(1).view.sdc HANDOFF_OUT=$$(@D) \
	    $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$(1).liberty_$$*.log

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(HANDOFF_DIR)/$(1)/$(1).v scripts/handoff_sdc.tcl \
	scripts/handoff_corner.tcl $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) \
	$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(block)/$(block)_$(corner).lib))
	HANDOFF_LEVEL=$(1) HANDOFF_DB=$(HANDOFF_LEVEL_DIR_$(1))/final.odb HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	    HANDOFF_CORNER_LIBS="$$(foreach corner,$(HANDOFF_CORNERS),$$(corner) {$$(call handoff_libs,$(1),$$(corner))})" \
	    HANDOFF_CORNER_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call handoff_spef,$(1),$(corner)))" \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$(1).sdc_$$*.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Every delivered file of a level
handoff_files = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
	$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc)
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# The abstract, netlists and parasitics come with the netlist's session, which touches them after the netlist
$(HANDOFF_DIR)/%.lef $(HANDOFF_DIR)/%.pg.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/%.$(corner).spef): \
	$(HANDOFF_DIR)/%.v
	test -f $@

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_views.py
	$(HANDOFF_PYTHON) manifest $(HANDOFF_DIR) $@ --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)' \
	    $(foreach level,$(HANDOFF_LEVELS),--level $(level) '$(HANDOFF_BUILD_$(level))' \
	        $(HANDOFF_LEVEL_DIR_$(level))/final.odb) \
	    --rc-corner $(HANDOFF_RC_CORNER) $(HANDOFF_FILES)
	cat $@

# Checks of the views against each other
HANDOFF_CHECK_DIR ?= $(BUILD_ROOT)/handoff-check
HANDOFF_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3) scripts/handoff_views.py
HANDOFF_PARTITIONS = u_part0 u_part1 u_part2 u_part3

# Boundary arcs are compared at the specification's 20 fF port load. The tolerance is derived in the integration
# notes.
HANDOFF_ARCS_LOAD = 0.020
HANDOFF_ARCS_TOLERANCE = 0.005

# Flat timing of a level at a corner: its netlist and its partitions' netlists, each with its own parasitics
HANDOFF_FLAT_MACROS_vsr_despreader = $(HANDOFF_MACROS_vsr_despreader)
HANDOFF_FLAT_MACROS_vsr_top = $(HANDOFF_MACROS_vsr_top) $(HANDOFF_MACROS_vsr_despreader)
HANDOFF_FLAT_NETLISTS_vsr_despreader = $(HANDOFF_DIR)/vsr_despreader/vsr_despreader.v
HANDOFF_FLAT_NETLISTS_vsr_top = $(HANDOFF_DIR)/vsr_top/vsr_top.v $(HANDOFF_DIR)/vsr_despreader/vsr_despreader.v
handoff_flat_spef_vsr_despreader = - $(call handoff_spef,vsr_despreader,$(1))
handoff_flat_spef_vsr_top = - $(call handoff_spef,vsr_top,$(1)) \
	$(foreach partition,$(HANDOFF_PARTITIONS),$(partition) $(call handoff_spef,vsr_despreader,$(1)))
handoff_flat_libs = $(HANDOFF_KIT_LIB)/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(2)).lib \
	$(foreach macro,$(HANDOFF_FLAT_MACROS_$(1)),$(HANDOFF_SRAM_LIB)/$(macro)_$(HANDOFF_SRAM_CORNER_$(2)).lib)

# Each check writes its log and ends on a PASS line, which the summary looks for
HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),layout-$(level) ports-$(level) \
	$(foreach corner,$(HANDOFF_CORNERS),arcs-$(level)-$(corner)) $(foreach mode,$(HANDOFF_MODES),sdc-$(level)-$(mode)))

handoff-check: $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(HANDOFF_CHECK_DIR)
	failed=0; \
	$(MAKE) --no-print-directory -f scripts/handoff.mk -k $(addprefix handoff-check-,$(HANDOFF_CHECKS)) || failed=1; \
	echo "handoff-check: summary"; \
	for check in $(HANDOFF_CHECKS); do \
	    if grep -q ': PASS' $(HANDOFF_CHECK_DIR)/$$check.log 2>/dev/null; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	    echo "handoff-check: $$verdict $$check"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff-check: FAIL"; exit 1; fi; \
	echo "handoff-check: PASS, $(words $(HANDOFF_CHECKS)) checks"

# Abstract against the database and the layout
handoff-check-layout-%:
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $(HANDOFF_CHECK_DIR)/layout-$*.log
	HANDOFF_DB=$(HANDOFF_LEVEL_DIR_$*)/final.odb HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$*.pins.txt \
	    $(HANDOFF_OPENROAD) scripts/handoff_pins.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/layout-$*.pins.log
	$(HANDOFF_KLAYOUT_PYTHON) layout $* --lef $(or $(HANDOFF_CHECK_LEF),$(HANDOFF_DIR)/$*/$*.lef) \
	    --pins $(HANDOFF_CHECK_DIR)/$*.pins.txt --gds $(HANDOFF_DIR)/$*/$*.gds --map $(HANDOFF_MAP) 2>&1 | \
	    tee $(HANDOFF_CHECK_DIR)/layout-$*.log

# Pin names and directions alike in the abstract, every timing view and both netlists
handoff-check-ports-%:
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(HANDOFF_PYTHON) ports $* --lef $(or $(HANDOFF_CHECK_LEF),$(HANDOFF_DIR)/$*/$*.lef) \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$*/$*_$(corner).lib) \
	    --netlist $(HANDOFF_DIR)/$*/$*.v --supply-netlist $(HANDOFF_DIR)/$*/$*.pg.v 2>&1 | \
	    tee $(HANDOFF_CHECK_DIR)/ports-$*.log

# Each timing view read by sta, its boundary arcs against flat timing of the netlists and parasitics
define handoff_arcs
handoff-check-arcs-$(1)-$(2): model = $$(or $$(HANDOFF_CHECK_LIB),$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib)
handoff-check-arcs-$(1)-$(2): flat_spef = $$(or $$(HANDOFF_CHECK_SPEF),$(call handoff_flat_spef_$(1),$(2)))
handoff-check-arcs-$(1)-$(2):
	mkdir -p $(HANDOFF_CHECK_DIR)/arcs
	rm -f $(HANDOFF_CHECK_DIR)/arcs-$(1)-$(2).log
	$(HANDOFF_PYTHON) summary $$(model) 2>&1 | tee $(HANDOFF_CHECK_DIR)/arcs/$(1)-$(2).summary.log
	$(HANDOFF_PYTHON) wrapper $$(model) $(HANDOFF_CHECK_DIR)/arcs/$(1)-$(2).boundary.v --module $(1)_boundary
	ARCS_SIDE=flat ARCS_CORNER=$(2) ARCS_TOP=$(1) ARCS_LIBS="$$(call handoff_flat_libs,$(1),$(2))" \
	    ARCS_NETLISTS="$(HANDOFF_FLAT_NETLISTS_$(1))" ARCS_SPEF="$$(flat_spef)" \
	    ARCS_SDC=constraints/$(1).func.sdc ARCS_LOAD=$(HANDOFF_ARCS_LOAD) \
	    ARCS_OUT=$(HANDOFF_CHECK_DIR)/arcs/$(1)-$(2).flat.txt \
	    $(HANDOFF_STA) scripts/handoff_arcs.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/arcs/$(1)-$(2).flat.log
	ARCS_SIDE=model ARCS_CORNER=$(2) ARCS_TOP=$(1)_boundary ARCS_LIBS=$$(model) \
	    ARCS_NETLISTS=$(HANDOFF_CHECK_DIR)/arcs/$(1)-$(2).boundary.v ARCS_SPEF= \
	    ARCS_SDC=constraints/$(1).func.sdc ARCS_LOAD=$(HANDOFF_ARCS_LOAD) \
	    ARCS_OUT=$(HANDOFF_CHECK_DIR)/arcs/$(1)-$(2).model.txt \
	    $(HANDOFF_STA) scripts/handoff_arcs.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/arcs/$(1)-$(2).model.log
	$(HANDOFF_PYTHON) compare $(HANDOFF_CHECK_DIR)/arcs/$(1)-$(2).flat.txt \
	    $(HANDOFF_CHECK_DIR)/arcs/$(1)-$(2).model.txt --liberty $$(model) --tolerance $(HANDOFF_ARCS_TOLERANCE) \
	    --label "$(1) $(2) $$(notdir $$(model))" 2>&1 | tee $(HANDOFF_CHECK_DIR)/arcs-$(1)-$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arcs,$(level),$(corner)))))

# Each constraint file read back on its netlist; any warning fails, since sta only warns on a missing object
define handoff_sdc_check
handoff-check-sdc-$(1)-$(2):
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $(HANDOFF_CHECK_DIR)/sdc-$(1)-$(2).log
	HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	    HANDOFF_SDC=$$(or $$(HANDOFF_CHECK_SDC),$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc) \
	    HANDOFF_LIBS="$$(call handoff_libs,$(1),slow)" \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_CHECK_DIR)/sdc-$(1)-$(2).read.log 2>&1 || \
	    { cat $(HANDOFF_CHECK_DIR)/sdc-$(1)-$(2).read.log; exit 1; }
	cat $(HANDOFF_CHECK_DIR)/sdc-$(1)-$(2).read.log
	if grep -Eq '^(Warning|Error)' $(HANDOFF_CHECK_DIR)/sdc-$(1)-$(2).read.log; then \
	    echo "sdc: $(1) $(2): FAIL, warnings while reading"; exit 1; \
	fi
	echo "sdc: $(1) $(2): PASS" | tee $(HANDOFF_CHECK_DIR)/sdc-$(1)-$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_check,$(level),$(mode)))))

# Broken copies of the partition's views, each of which its check must reject for the reason named
HANDOFF_BAD_DIR = $(HANDOFF_CHECK_DIR)/bad
HANDOFF_BAD_SOURCE = $(HANDOFF_DIR)/vsr_despreader/vsr_despreader
HANDOFF_BAD_CASES = layout ports liberty truncated parasitics sdc

# Case name, check, override, then the patterns that its log must hold, each in single quotes
define handoff_bad_case
	echo "handoff-check-bad: running the $(1) case"; \
	if $(MAKE) --no-print-directory -f scripts/handoff.mk $(2) $(3) HANDOFF_CHECK_DIR=$(HANDOFF_BAD_DIR)/$(1) \
	    > $(HANDOFF_BAD_DIR)/$(1).log 2>&1; then \
	    echo "handoff-check-bad: the $(1) case passed"; exit 1; \
	fi; \
	grep -E 'MISS|FAIL|Error' $(HANDOFF_BAD_DIR)/$(1).log | head -6; \
	for pattern in $(4); do \
	    grep -Eq "$$pattern" $(HANDOFF_BAD_DIR)/$(1).log || \
	        { echo "handoff-check-bad: the $(1) case failed, but without '$$pattern'"; exit 1; }; \
	done; \
	echo "handoff-check-bad: the $(1) case was rejected, as it must be"
endef

handoff-check-bad: $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(HANDOFF_BAD_DIR)
	python3 tests/cases/handoff_bad_views.py lef $(HANDOFF_BAD_SOURCE).lef $(HANDOFF_BAD_DIR)/bad.lef
	python3 tests/cases/handoff_bad_views.py liberty $(HANDOFF_BAD_SOURCE)_slow.lib $(HANDOFF_BAD_DIR)/bad.lib
	python3 tests/cases/handoff_bad_views.py truncated $(HANDOFF_BAD_SOURCE)_slow.lib $(HANDOFF_BAD_DIR)/truncated.lib
	python3 tests/cases/handoff_bad_views.py sdc $(HANDOFF_BAD_SOURCE).func.sdc $(HANDOFF_BAD_DIR)/bad.sdc
	$(call handoff_bad_case,layout,handoff-check-layout-vsr_despreader,HANDOFF_CHECK_LEF=$(HANDOFF_BAD_DIR)/bad.lef,\
	    'MISS abstract size' 'clk_dec_renamed is in the abstract but not' 'clk_core shape .* only in the abstract' \
	    'abstract pin shape .* has no pin shape in the layout')
	$(call handoff_bad_case,ports,handoff-check-ports-vsr_despreader,HANDOFF_CHECK_LEF=$(HANDOFF_BAD_DIR)/bad.lef,\
	    'MISS clk_dec_renamed only in the abstract' 'MISS clk_dec only in the')
	$(call handoff_bad_case,liberty,handoff-check-arcs-vsr_despreader-slow,HANDOFF_CHECK_LIB=$(HANDOFF_BAD_DIR)/bad.lib,\
	    'MISS input dec_enc_wr_en clk_dec setup' 'MISS no arc in the model for output rep_valid clk_core')
	$(call handoff_bad_case,truncated,handoff-check-arcs-vsr_despreader-slow,\
	    HANDOFF_CHECK_LIB=$(HANDOFF_BAD_DIR)/truncated.lib,'file ends inside group')
	$(call handoff_bad_case,parasitics,handoff-check-arcs-vsr_despreader-slow,\
	    'HANDOFF_CHECK_SPEF=- $(HANDOFF_BAD_SOURCE).typ.spef',\
	    'vsr_despreader.typ.spef has a capacitance unit of 1 pF' 'not the 1.12 pF of the slow corner')
	$(call handoff_bad_case,sdc,handoff-check-sdc-vsr_despreader-func,HANDOFF_CHECK_SDC=$(HANDOFF_BAD_DIR)/bad.sdc,\
	    '_absent/CLK')
	echo "handoff-check-bad: all $(words $(HANDOFF_BAD_CASES)) broken views were rejected"
