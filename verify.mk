# Verification targets

SIGNOFF_RUN := signoff run

.PHONY: ci model-check cases-check bench-top bench-part eco-guard-check

# Check the reference model against its own second computations
model-check:
	python3 model/check_model.py

# Regenerate the test vectors and require them equal to the committed ones
cases-check:
	python3 tests/cases/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# The ECO guard (flow/eco_guard.py) on written figures: it accepts an ECO that made no figure worse (status 0), rejects
# one whose setup got worse (status 3, the figures of top-route-8's first ECO), and stops on a report that it cannot
# read (status 1)
eco-guard-check:
	python3 flow/eco_guard.py tests/cases/eco_guard_before.txt tests/cases/eco_guard_better.txt
	status=0; python3 flow/eco_guard.py tests/cases/eco_guard_before.txt tests/cases/eco_guard_worse.txt || status=$$?; \
	    test $$status -eq 3
	status=0; python3 flow/eco_guard.py tests/cases/eco_guard_before.txt tests/cases/eco_guard_unparsed.txt || status=$$?; \
	    test $$status -eq 1
	@echo "eco-guard-check: accepted the better ECO, rejected the worse one, stopped on the unparsed report"

# Bench, coverage and mutants of each level, each with its own output folder
bench-top:
	$(SIGNOFF_RUN) signoff/vsr_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/ci/vsr_top

bench-part:
	$(SIGNOFF_RUN) signoff/vsr_despreader.toml --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/ci/vsr_despreader

# The partition's flow, its early sign-off and the floorplan check, in that order
ci-chain-flow:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-early-part ci-floorplan

ci-early-part:
	$(SIGNOFF_RUN) signoff/vsr_despreader.toml --early $(BUILD_ROOT)/vsr_despreader/5_place.odb

# The partition's bench, then the top's synthesis and early sign-off
ci-chain-top:
	$(MAKE) --no-print-directory bench-part
	$(STAGES) LEVEL=vsr_top synth
	$(SIGNOFF_RUN) signoff/vsr_top.toml --early $(BUILD_ROOT)/vsr_top/1_synth.v

# Everything that CI runs, in three chains side by side
ci:
	$(MAKE) --no-print-directory model-check cases-check eco-guard-check
	$(MAKE) --no-print-directory -j 3 -k ci-chain-flow ci-chain-top bench-top

.PHONY: ci-chain-flow ci-chain-top ci-early-part
