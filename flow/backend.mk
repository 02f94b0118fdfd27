export $(filter CTS_% ROUTE_% PATCH_% LEAF_% ECO_% SKEW_% FINISH_%,$(.VARIABLES))

KLAYOUT = klayout
VIEWS   = $(BUILD)/views

.PHONY: cts groute route patch eco finish views gds lef lib netlist spef sdc layout-image

cts:    $(BUILD)/6_cts.odb
groute: $(BUILD)/7_global.odb
route:  $(BUILD)/7_route.odb
patch:  $(BUILD)/7_patch.odb
eco:    $(BUILD)/8_eco.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# HAND-OFF VIEWS
views:   gds lef lib netlist spef sdc
gds:     $(BUILD)/6_final.gds
lef:     $(VIEWS)/$(DESIGN).lef
lib:     $(foreach corner,$(FINISH_VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
netlist: $(BUILD)/6_final.v
spef:    $(BUILD)/6_final.spef
sdc:     $(foreach mode,$(FINISH_VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
layout-image: $(REPORTS)/layout.png

# STAGE INPUTS
$(BUILD)/cts.inputs: $(BUILD)/5_place.odb FORCE
	$(call stamp,PLACE CTS,$< flow/common.tcl flow/checks.tcl flow/clock_balance.tcl flow/stage.tcl flow/clock_leaves.tcl \
	  flow/cts.tcl $(SDC))
$(BUILD)/groute.inputs: $(BUILD)/6_cts.odb FORCE
	$(call stamp,PLACE CTS ROUTE ECO PATCH,$< flow/common.tcl flow/checks.tcl flow/clock_balance.tcl flow/stage.tcl \
	  flow/clock_leaves.tcl flow/gate_enables.tcl flow/groute.tcl $(SDC))
$(BUILD)/route.inputs: $(BUILD)/7_global.odb FORCE
	$(call stamp,PLACE CTS ROUTE,$< flow/common.tcl flow/clock_balance.tcl flow/stage.tcl flow/route.tcl $(SDC))
$(BUILD)/patch.inputs: $(BUILD)/7_route.odb FORCE
	$(call stamp,PLACE CTS ROUTE PATCH LEAF,$< $(BUILD)/7_route.spef flow/common.tcl flow/checks.tcl flow/clock_balance.tcl \
	  flow/stage.tcl flow/clock_leaves.tcl flow/port_window.tcl flow/patch.tcl $(SDC))
$(BUILD)/eco.inputs: $(BUILD)/7_patch.odb FORCE
	$(call stamp,PLACE CTS ROUTE ECO SKEW,$< $(BUILD)/7_patch.spef flow/common.tcl flow/checks.tcl flow/clock_balance.tcl \
	  flow/stage.tcl flow/eco.tcl $(SDC))
$(BUILD)/finish.inputs: $(BUILD)/8_eco.odb FORCE
	$(call stamp,PLACE FINISH,$< flow/common.tcl flow/checks.tcl flow/stage.tcl flow/finish.tcl $(SDC))

# STAGES
# A stage that fails leaves no database behind, so that the next run starts it again.
$(BUILD)/6_cts.odb: $(BUILD)/cts.inputs
	$(OPENROAD) flow/cts.tcl > $(LOGS)/6_cts.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/6_cts.log; exit 1; }
	@cat $(REPORTS)/cts.txt

$(BUILD)/7_global.odb: $(BUILD)/groute.inputs
	$(OPENROAD) flow/groute.tcl > $(LOGS)/7_global.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/7_global.log; exit 1; }
	@cat $(REPORTS)/groute.txt

$(BUILD)/7_route.odb: $(BUILD)/route.inputs
	$(OPENROAD) flow/route.tcl > $(LOGS)/7_route.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/7_route.log; exit 1; }
	@cat $(REPORTS)/route.txt
$(BUILD)/7_route.spef: $(BUILD)/7_route.odb ;

# A session whose route stops on a pin without access lists the pin, and the next one starts again.
$(BUILD)/7_patch.odb: $(BUILD)/patch.inputs
	@rm -f $@
	$(OPENROAD) flow/port_window.tcl > $(LOGS)/7_port_window.log 2>&1 || { tail -20 $(LOGS)/7_port_window.log; exit 1; }
	@cat $(REPORTS)/port_window.txt
	@for attempt in $$(seq $(PATCH_ROUTE_ATTEMPTS)); do \
	  echo "patch attempt $$attempt"; \
	  LOG=$(LOGS)/7_patch.$$attempt.log $(OPENROAD) flow/patch.tcl > $(LOGS)/7_patch.$$attempt.log 2>&1 && break; \
	  tail -3 $(LOGS)/7_patch.$$attempt.log; \
	  grep -q 'DRT-1231' $(LOGS)/7_patch.$$attempt.log || break; \
	done; \
	[ -f $@ ] || { rm -f $@; exit 1; }
	@cat $(REPORTS)/patch.txt
$(BUILD)/7_patch.spef: $(BUILD)/7_patch.odb ;

$(BUILD)/8_eco.odb: $(BUILD)/eco.inputs
	$(OPENROAD) flow/eco.tcl > $(LOGS)/8_eco.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/8_eco.log; exit 1; }
	@cat $(REPORTS)/eco.txt

$(BUILD)/6_final.odb: $(BUILD)/finish.inputs
	$(OPENROAD) flow/finish.tcl > $(LOGS)/9_finish.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/9_finish.log; exit 1; }
	@cat $(REPORTS)/finish.txt
$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# GDS
# The technology file names its LEFs relative to the folder of the DEF that it reads, and a LEF that it
# misses costs the stream its vias with only a warning, so every warning stops it. The DEF's 1 nm units
# against the kit's 0.25 nm grid are expected. The fakerams have no layout and stay empty cells.
LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef \
       $(foreach vt,$(VT_BASE) $(VT_FAST) $(VT_LOW_LEAK),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
       $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
CELL_GDS = $(foreach vt,$(VT_BASE) $(VT_FAST) $(VT_LOW_LEAK),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/settings.mk
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(LEFS) \
	  --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt
	@mkdir -p $(LOGS)
	GDS_ALLOW_EMPTY='$(FINISH_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(realpath $(BUILD))/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$(BUILD)/6_final.tmp.gds -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LOGS)/9_gds.log 2>&1 || { tail -20 $(LOGS)/9_gds.log; exit 1; }
	@if grep "^Warning" $(LOGS)/9_gds.log | grep -v "DEF UNITS does not match"; then exit 1; fi
	mv $(BUILD)/6_final.tmp.gds $@

$(REPORTS)/layout.png: $(BUILD)/6_final.gds flow/layout_image.py
	$(KLAYOUT) -zz -rd gds=$< -rd png=$@ -rd width=$(FINISH_IMAGE_WIDTH) -r flow/layout_image.py > $(LOGS)/layout_image.log 2>&1 \
	  || { tail -20 $(LOGS)/layout_image.log; exit 1; }

# ABSTRACT AND TIMING VIEWS
# Each timing view is written in a session with its own corner only, because with several loaded the
# fast view takes the slow corner's clock-to-output.
$(VIEWS)/$(DESIGN).lef: $(BUILD)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=lef OUT=$@ $(OPENROAD) flow/views.tcl > $(LOGS)/view_lef.log 2>&1 || { tail -20 $(LOGS)/view_lef.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl $(SDC)
	@mkdir -p $(VIEWS)
	VIEW=lib CORNER=$* OUT=$@ THREADS=2 $(OPENROAD) flow/views.tcl > $(LOGS)/view_lib_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/view_lib_$*.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl $(SDC)
	@mkdir -p $(VIEWS)
	VIEW=sdc MODE=$* CORNER=SS OUT=$@ THREADS=2 $(OPENROAD) flow/views.tcl > $(LOGS)/view_sdc_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/view_sdc_$*.log; exit 1; }
