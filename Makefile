FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

include flow/settings.mk

BUILD   ?= build/$(DESIGN)
REPORTS  = $(BUILD)/reports
LOGS     = $(BUILD)/logs
FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      = $(wildcard constraints/*.sdc)

export FLOW_HOME DESIGN PLATFORM_DIR LIB_DIR LEF_DIR THREADS MACROS SIGNAL_LAYERS CLOCK_LAYERS VT_BASE VT_FAST VT_LOW_LEAK DONT_USE
export BUILD REPORTS
export $(filter SYNTH_% FLOORPLAN_% PDN_% SCAN_% PLACE_%,$(.VARIABLES))
export SYNTH_FILES = $(FILES)

OPENROAD = openroad -exit -no_init -no_splash
YOSYS    = yosys

.PHONY: all synth floorplan pdn scan place place-timing place-congestion ci-place cts route finish check-floorplan run clean FORCE
all: place

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb

# STAGE INPUTS
# A stage is redone when the content of its inputs changes: each stamp holds a hash of the stage's files
# and settings, and is rewritten only when that hash differs.
COMMON_SETTINGS = DESIGN PLATFORM_DIR MACROS SIGNAL_LAYERS CLOCK_LAYERS VT_BASE VT_FAST VT_LOW_LEAK DONT_USE
settings_of = $(foreach name,$(COMMON_SETTINGS) $(sort $(foreach prefix,$(1),$(filter $(prefix)_%,$(.VARIABLES)))),$(name)=$($(name)))

# Each make writes through a file of its own (by the shell's process id), so that two makes in one build
# folder do not race on it: in r28 a views make and a sign-off make at once did, and one of them took the
# synthesis stamp for changed.
define stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@new=$@.$$$$.new; { sha256sum $(2); echo '$(call settings_of,$(1))'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD)/synth.inputs: FORCE
	$(call stamp,SYNTH,design.json $(FILES) flow/synth.tcl)
$(BUILD)/floorplan.inputs: $(BUILD)/1_synth.v FORCE
	$(call stamp,FLOORPLAN,$< flow/common.tcl flow/floorplan.tcl)
$(BUILD)/pdn.inputs: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,PDN,$< flow/common.tcl flow/pdn.tcl)
$(BUILD)/scan.inputs: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,SCAN,$< flow/common.tcl flow/scan.tcl)
$(BUILD)/place.inputs: $(BUILD)/4_scan.odb FORCE
	$(call stamp,SCAN PLACE,$< flow/common.tcl flow/place.tcl flow/stitch.tcl flow/checks.tcl flow/report_timing.tcl $(SDC))

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	OUT=$@.tmp OBJ=$(BUILD) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }

$(BUILD)/4_scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD) flow/scan.tcl > $(LOGS)/4_scan.log 2>&1 || { tail -20 $(LOGS)/4_scan.log; exit 1; }

# Both modes are timed on the placed design in sessions of their own, at two threads each.
$(BUILD)/5_place.odb: $(BUILD)/place.inputs
	$(OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || { tail -20 $(LOGS)/5_place.log; exit 1; }
	$(MAKE) --no-print-directory place-timing

place-timing:
	MODE=func THREADS=2 $(OPENROAD) flow/report_timing.tcl > $(LOGS)/5_place_func.log 2>&1 & func=$$!; \
	MODE=shift THREADS=2 $(OPENROAD) flow/report_timing.tcl > $(LOGS)/5_place_shift.log 2>&1; shift=$$?; \
	wait $$func; func=$$?; \
	for mode in func shift; do tail -3 $(LOGS)/5_place_$$mode.log | grep -i error; done; \
	test $$func -eq 0 -a $$shift -eq 0
	@cat $(REPORTS)/place_timing_func.txt $(REPORTS)/place_timing_shift.txt | grep -A1 "^mode\|^worst"

place-congestion: $(BUILD)/5_place.odb
	$(OPENROAD) flow/report_congestion.tcl > $(LOGS)/5_place_congestion.log 2>&1 || { tail -20 $(LOGS)/5_place_congestion.log; exit 1; }
	@grep -A13 "Final congestion report" $(LOGS)/5_place_congestion.log | tee $(REPORTS)/place_congestion.txt

# The continuous-integration path: the same stages and checks with a plain global placement, which
# takes under a minute where the timing-driven one takes about ten at 86,000 cells.
ci-place:
	$(MAKE) --no-print-directory place PLACE_GLOBAL_OPTIONS=

# CHECKS
CHECK_DB ?= $(BUILD)/5_place.odb
check-floorplan:
	CHECK_DB=$(CHECK_DB) THREADS=2 $(OPENROAD) scripts/check_floorplan.tcl

# Any OpenROAD script in the flow's environment, for inspection
run:
	$(OPENROAD) $(SCRIPT)

clean:
	rm -rf $(BUILD)

include flow/backend.mk

include verify.mk
include reports.mk
include gate.mk
include handoff.mk
