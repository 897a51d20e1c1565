# Verification targets

SIGNOFF_RUN := signoff run

.PHONY: ci model-check cases-check bench-top bench-part

# Check the reference model against its own second computations
model-check:
	python3 model/check_model.py

# Regenerate the test vectors and require them equal to the committed ones
cases-check:
	python3 tests/cases/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Bench and mutants of each level, each with its own output folder
bench-top:
	$(SIGNOFF_RUN) signoff/vsr_top.toml --only lock,design,bench,mutants --out $(BUILD_ROOT)/ci/vsr_top

bench-part:
	$(SIGNOFF_RUN) signoff/vsr_despreader.toml --only lock,design,bench,mutants --out $(BUILD_ROOT)/ci/vsr_despreader

# Everything that CI runs
ci:
	$(MAKE) --no-print-directory model-check cases-check
	$(MAKE) --no-print-directory -j 4 bench-top bench-part ci-flow
	$(MAKE) --no-print-directory ci-early ci-floorplan
