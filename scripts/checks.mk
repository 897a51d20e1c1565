# Scan shift, reset and idle power checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
BUILD_ROOT ?= build
CHECKS ?= $(BUILD_ROOT)/checks
CHECK_CORES ?= 3
PYTHON := python3

KIT_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_LIB := $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
SRAM_MODELS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

PART_NETLIST ?= $(BUILD_ROOT)/vsr_despreader/final.v
TOP_NETLIST ?= $(BUILD_ROOT)/vsr_top/final.v

VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
	-DFUNCTIONAL --x-initial unique --x-assign unique -j $(CHECK_CORES) --build-jobs $(CHECK_CORES) \
	--output-split 20000 --output-split-cfuncs 2000

.PHONY: scan-sim scan-sim-part scan-sim-top scan-sim-bad

# Cell models from the typical Liberty, for netlist simulation
$(CHECKS)/cells.v: $(CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIB); write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# Scan shift through every chain of a level
# The cell models are made here, ahead of both runs: each run's own make would otherwise write them at once under -j.
scan-sim: scan-sim-part scan-sim-top
scan-sim-part scan-sim-top: $(CHECKS)/cells.v

scan-sim-part:
	$(MAKE) -f scripts/checks.mk scan-run LEVEL=vsr_despreader NETLISTS="$(PART_NETLIST)" \
	    RUN=$(CHECKS)/scan/vsr_despreader

scan-sim-top:
	$(MAKE) -f scripts/checks.mk scan-run LEVEL=vsr_top NETLISTS="$(TOP_NETLIST) $(PART_NETLIST)" \
	    RUN=$(CHECKS)/scan/vsr_top SCAN_DEFINES=-DSCAN_TOP

# A broken chain must fail: a flop out of shift in the simulation, two swapped links in the trace
SCAN_BAD_enable := SCAN FAIL chain [0-9]+ length [0-9]+, [0-9]+ of [0-9]+ bits differ
SCAN_BAD_swap := SCAN FAIL (chain [0-9]+ starts at scan_in|[0-9]+ scan flops lie on no chain)

scan-sim-bad: $(CHECKS)/scan/bad/enable.v $(CHECKS)/scan/bad/swap.v
	@for case in enable swap; do \
	    echo "scan-sim-bad: running the $$case case"; \
	    if $(MAKE) -f scripts/checks.mk scan-run LEVEL=vsr_despreader NETLISTS=$(CHECKS)/scan/bad/$$case.v \
	        RUN=$(CHECKS)/scan/bad/$$case > $(CHECKS)/scan/bad/$$case.log 2>&1; then \
	        echo "scan-sim-bad: the $$case case passed"; exit 1; \
	    fi; \
	    grep "SCAN FAIL" $(CHECKS)/scan/bad/$$case.log || true; \
	    if [ $$case = enable ]; then pattern="$(SCAN_BAD_enable)"; else pattern="$(SCAN_BAD_swap)"; fi; \
	    grep -Eq "$$pattern" $(CHECKS)/scan/bad/$$case.log || \
	        { echo "scan-sim-bad: the $$case case failed for another reason"; exit 1; }; \
	done
	@echo "scan-sim-bad: both broken netlists failed as they must"

$(CHECKS)/scan/bad/%.v: $(PART_NETLIST) tests/cases/scan_break.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/scan_break.py --mode $* $< $@

# One level: read the netlist, trace the chains, build and shift
.PHONY: scan-run
scan-run: $(CHECKS)/cells.v
	@for netlist in $(NETLISTS); do \
	    test -f $$netlist || { echo "SCAN FAIL no netlist $$netlist"; exit 1; }; \
	done
	mkdir -p $(RUN)
	yosys -q -p "read_liberty -lib $(CELL_LIB) $(SRAM_LIBS); read_verilog $(NETLISTS); write_json $(RUN)/netlist.json"
	$(PYTHON) scripts/scan_chains.py $(RUN)/netlist.json --top $(LEVEL) --plusargs $(RUN)/plusargs.txt
	$(VERILATOR) $(SCAN_DEFINES) --Mdir $(RUN)/obj --top-module scan_shift_tb -o shift \
	    scripts/scan_shift_tb.sv $(CHECKS)/cells.v scripts/clock_gate_model.v $(SRAM_MODELS) $(NETLISTS) \
	    > $(RUN)/build.log 2>&1 || { tail -20 $(RUN)/build.log; echo "SCAN FAIL the simulation did not build"; exit 1; }
	$(RUN)/obj/shift $$(cat $(RUN)/plusargs.txt) 2>&1 | tee $(RUN)/shift.log
	grep -q "^SCAN PASS" $(RUN)/shift.log

# Four-state reset release of the top's RTL
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/vsr_top.json"))["files"]))')
CELL_MODELS := $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v

.PHONY: reset-sim reset-sim-bad reset-run

reset-sim:
	$(MAKE) -f scripts/checks.mk reset-run RUN=$(CHECKS)/reset RTL_DIR=rtl

# The same run on a copy of the RTL whose desc_out_valid has no reset must fail on that output
reset-sim-bad:
	mkdir -p $(CHECKS)/reset_bad
	$(PYTHON) tests/cases/reset_drop.py --file rtl/vsr_link_egress.sv --register desc_out_valid $(CHECKS)/reset_bad/rtl
	@if $(MAKE) -f scripts/checks.mk reset-run RUN=$(CHECKS)/reset_bad RTL_DIR=$(CHECKS)/reset_bad/rtl \
	    > $(CHECKS)/reset_bad/run.log 2>&1; then \
	    echo "reset-sim-bad: the RTL without the reset passed"; exit 1; \
	fi
	@grep "RESET FAIL" $(CHECKS)/reset_bad/run.log || true
	@grep -q "RESET FAIL desc_out_valid is x" $(CHECKS)/reset_bad/run.log || \
	    { echo "reset-sim-bad: the run failed, but not on desc_out_valid"; exit 1; }
	@echo "reset-sim-bad: the missing reset was found"

# Icarus can't parse some of the RTL's SystemVerilog (a named struct literal, packed-array parameters, element
# writes indexed by a loop variable), so the RTL is first elaborated by the synthesis front end and written as plain
# Verilog with its processes kept as registers and muxes. The muxes make an unknown select pessimistic, where an
# if statement in the RTL would take its else branch. The kit's cell models draw 'sorry' notes for their specify
# blocks, which the compile step counts and leaves out.
SRAM_LIB_FILES := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

reset-run:
	mkdir -p $(RUN)
	@echo "reset: elaborating $(words $(TOP_RTL)) RTL files from $(RTL_DIR) with $$(yosys -V)"
	yosys -q -l $(RUN)/elaborate.log -p "read_liberty -lib $(CELL_LIB) $(SRAM_LIB_FILES); \
	    read_slang -D FUNCTIONAL $(patsubst rtl/%,$(RTL_DIR)/%,$(TOP_RTL)) --top vsr_top; \
	    proc; bwmuxmap; opt_clean; write_verilog -noattr $(RUN)/vsr_top_elaborated.v"
	@echo "reset: compiling the elaborated RTL with $$(iverilog -V 2>&1 | head -1)"
	@if ! iverilog -g2012 -DFUNCTIONAL -o $(RUN)/reset.vvp -s reset_xcheck_tb scripts/reset_xcheck_tb.sv \
	    $(RUN)/vsr_top_elaborated.v $(SRAM_MODELS) $(CELL_MODELS) > $(RUN)/compile.log 2>&1; then \
	    grep -v "ifnone with an edge-sensitive path" $(RUN)/compile.log; \
	    echo "RESET FAIL Icarus cannot read the elaborated RTL: $$(grep -v 'ifnone with an edge' $(RUN)/compile.log | \
	        grep -c 'error\|sorry') error and unsupported-construct lines above"; \
	    exit 1; \
	fi
	@echo "reset: compiled, $$(grep -c 'ifnone with an edge' $(RUN)/compile.log) specify notes from the kit's cell models"
	vvp -n $(RUN)/reset.vvp | tee $(RUN)/reset.log
	grep -q "^RESET PASS" $(RUN)/reset.log

# Idle power against full-load standard-cell power
PART_ODB ?= $(BUILD_ROOT)/vsr_despreader/final.odb
TOP_ODB ?= $(BUILD_ROOT)/vsr_top/final.odb
PART_SPEF ?=
TOP_SPEF ?=

.PHONY: idle-power idle-power-bad

idle-power: $(CHECKS)/cells.v
	RUN=$(CHECKS)/power PART_NETLIST=$(PART_NETLIST) TOP_NETLIST=$(TOP_NETLIST) PART_ODB=$(PART_ODB) \
	    TOP_ODB=$(TOP_ODB) PART_SPEF=$(PART_SPEF) TOP_SPEF=$(TOP_SPEF) \
	    VIEWS=$(BUILD_ROOT)/vsr_despreader/views CELLS=$(CHECKS)/cells.v CORES=$(CHECK_CORES) \
	    bash scripts/idle_power.sh 2>&1 | tee $(CHECKS)/power.log

# The ratio with the workload's activity standing in for the idle one must fail the limit
idle-power-bad:
	@test -d $(CHECKS)/power/workload || { echo "idle-power-bad: run idle-power first"; exit 1; }
	@if $(PYTHON) scripts/idle_ratio.py --idle $(CHECKS)/power/workload --full $(CHECKS)/power/workload \
	    --level vsr_despreader=u_part0,u_part1,u_part2,u_part3 --level vsr_top=dut > $(CHECKS)/power_bad.log 2>&1; then \
	    cat $(CHECKS)/power_bad.log; echo "idle-power-bad: the workload passed as idle"; exit 1; \
	fi
	@cat $(CHECKS)/power_bad.log
	@grep -q "POWER FAIL total idle power is .* over the limit" $(CHECKS)/power_bad.log || \
	    { echo "idle-power-bad: the ratio failed for another reason"; exit 1; }
	@echo "idle-power-bad: the workload's activity fails the idle limit as it must"
