# VERIFICATION AND SIGN-OFF
# Included by the Makefile. The sign-off command judges; these targets only call it.

SIGNOFF_CONFIG = signoff/fjord_pimc.toml
SIGNOFF_JOBS  ?= 8

.PHONY: model-test cases cases-check bench bench-sizes mutants early ci signoff ir-sources ir-sources-check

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

# OTHER SIZES
# Outside CI. Each size gets a copy of the tree with NUM_COEF changed, its own cases and its own bench run, so the
# checkout's cases stay at the committed size.
BENCH_SIZES ?= 14 16

bench-sizes:
	@status=0; \
	for size in $(BENCH_SIZES); do \
	  tree=build/bench-sizes/num_coef_$$size; \
	  rm -rf $$tree; \
	  mkdir -p $$tree; \
	  cp -r design.json rtl tb model tests signoff doc flow constraints $$tree; \
	  sed -i 's/NUM_COEF = [0-9]*;/NUM_COEF = '$$size';/' $$tree/rtl/pimc_pkg.sv; \
	  if (cd $$tree && $(PYTHON) -m model.cases > cases.log && \
	      signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS) > bench.log); \
	  then echo "NUM_COEF $$size: bench passed"; \
	  else echo "NUM_COEF $$size: failed, see $$tree/cases.log and $$tree/bench.log"; status=1; fi; \
	done; \
	exit $$status

early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.odb -j $(SIGNOFF_JOBS)

ci: model-test cases-check mutants place check-floorplan early

# Every stage to GDS, the whole sign-off run, then the project's own reports on the same layout. The
# reports run even when sign-off fails, and the target fails if either does. SIGNOFF_ARGS=--record
# renews runs/signoff.csv. The sign-off constraints set no clock-path slew limit, so clock-slew is not
# among the reports: the sign-off clocks check holds clock pins to 60 ps at TT.
PROJECT_REPORTS = slvt-share acc-loops ir-share gate-reset scan-flush power-ratio

signoff: finish ir-sources-check
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k $(PROJECT_REPORTS) || status=1; \
	exit $$status

# IR FEED POINTS
# The grid stage writes the crossings of the M7 straps with the top's M8 straps, and the sign-off
# configuration includes a committed copy, so that it reads without a build.
IR_SOURCES = signoff/fjord_pimc.sources.toml
IR_SOURCES_HEADER = \# Generated from build/fjord_pimc/reports/ir_sources.toml (flow/pdn.tcl) by make ir-sources.

ir-sources: $(BUILD)/3_pdn.odb
	{ echo '$(IR_SOURCES_HEADER)'; echo; echo '[power]'; cat $(REPORTS)/ir_sources.toml; } > $(IR_SOURCES)

ir-sources-check: $(BUILD)/3_pdn.odb
	{ echo '$(IR_SOURCES_HEADER)'; echo; echo '[power]'; cat $(REPORTS)/ir_sources.toml; } | diff - $(IR_SOURCES)
