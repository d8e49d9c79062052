# ==============================================================================
# metal_tests.mk  Release 1.3: model checks and mutants of the patched copy
# ==============================================================================

METAL_MUTANTS ?= $(METAL_BUILD)/mutants

.PHONY: metal-tests-patch-check metal-model-test metal-mutants metal-mutants-fail

# The test patch made again from the main line, its own bench and model and
# the cases that its generator writes
metal-tests-patch-check:
	@mkdir -p $(METAL_MUTANTS)
	eco/make_tests_patch.sh "" $(METAL_MUTANTS)/clear_taken_tests.patch
	cmp eco/clear_taken_tests.patch $(METAL_MUTANTS)/clear_taken_tests.patch

# Model self-checks on the patched copy's cases
metal-model-test: $(METAL_DESIGN)
	python3 $(METAL_COPY)/model/test_model.py --cases $(METAL_COPY)/tests/cases

# Hand-made mutants of the taken-clear interrupt, each caught by the bench
# runs that cover it or argued equivalent
metal-mutants: $(METAL_DESIGN)
	python3 eco/clear_taken_mutants.py --copy $(METAL_COPY) --out $(METAL_MUTANTS)/run

# One mutant replaced by no change, which no run can catch, must fail
metal-mutants-fail: $(METAL_DESIGN)
	@mkdir -p $(METAL_MUTANTS)
	@! python3 eco/clear_taken_mutants.py --copy $(METAL_COPY) --out $(METAL_MUTANTS)/null --null \
	    --only no_take_event > $(METAL_MUTANTS)/null.txt 2>&1
	@grep "SURVIVED" $(METAL_MUTANTS)/null.txt && echo "the mutant check fails a change that no run catches"
