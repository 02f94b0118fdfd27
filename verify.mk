# VERIFICATION AND SIGN-OFF
# Included by the Makefile. The sign-off command judges; these targets only call it.

SIGNOFF_CONFIG = signoff/fjord_pimc.toml
SIGNOFF_JOBS  ?= 8

.PHONY: model-test cases cases-check bench mutants early ci signoff

model-test:
	$(PYTHON) -m model.test_model

cases:
	$(PYTHON) -m model.cases

# The committed cases must equal what the generator writes now.
cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r tests/cases build/cases-check/committed
	$(PYTHON) -m model.cases
	diff -r build/cases-check/committed tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.odb -j $(SIGNOFF_JOBS)

ci: model-test cases-check mutants place check-floorplan early

signoff: finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
