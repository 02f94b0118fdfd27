# GATE-LEVEL CHECKS

GATE_NETLIST ?= $(BUILD)/6_final.v
GATE_DB      ?= $(BUILD)/6_final.odb
GATE_SPEF    ?= $(BUILD)/6_final.spef
GATE_CHAINS  ?= $(REPORTS)/scan_chains.txt
GATE_BUILD   ?= build/gate
GATE_JOBS    ?= 4

GATE_MODELS = $(GATE_BUILD)/cells.v $(GATE_BUILD)/fakeram_256x64.v $(GATE_BUILD)/fakeram_256x128.v \
              rtl/models/fakeram7_128x64.sv
GATE_DESIGN = $(GATE_BUILD)/netlist/top.v $(GATE_BUILD)/netlist/netlist.v $(GATE_MODELS)
VERILATOR   = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
              --x-assign unique --x-initial unique -j $(GATE_JOBS) --build-jobs $(GATE_JOBS)
GATE_TIME   = /usr/bin/time -f '%e s, %M kB'
GATE_RANDOM = +verilator+rand+reset+2 +verilator+seed+7

.PHONY: gate-reset scan-flush power-ratio

# The report keeps the simulator's verdict lines, and a report without one gets a FAIL line.
define gate_verdict
	@grep -q '^\(PASS\|FAIL\) $(1):' $(REPORTS)/$(1).txt || echo "FAIL $(1): no verdict, see $(2)" >> $(REPORTS)/$(1).txt
	@cat $(REPORTS)/$(1).txt
	@grep -q '^PASS $(1):' $(REPORTS)/$(1).txt
endef

# CELL AND MACRO MODELS
$(GATE_BUILD)/cells.v: scripts/gate/cell_models.tcl flow/settings.mk
	@mkdir -p $(@D)
	OUT=$@ $(YOSYS) -q -c scripts/gate/cell_models.tcl > $(GATE_BUILD)/cells.log 2>&1 \
	  || { tail -20 $(GATE_BUILD)/cells.log; echo "FAIL gate: no cell models"; exit 1; }

# The kit's fakeram model ORs a write into the old word, and its specify block stops Icarus, so the
# simulations use a copy with a plain write and without the timing placeholders.
$(GATE_BUILD)/fakeram_%.v: $(PLATFORM_DIR)/verilog/fakeram_%.v
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# NETLIST
# The netlist module is renamed and wrapped with the RTL's bus ports, so that a bench binds to it as
# to the RTL. It is prepared again whenever the chosen netlist's content changes.
$(GATE_BUILD)/netlist/inputs: FORCE
	@mkdir -p $(@D)
	@test -f $(GATE_NETLIST) || { echo "FAIL gate: no netlist at $(GATE_NETLIST)"; exit 1; }
	@sha256sum $(GATE_NETLIST) scripts/gate/netlist_top.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_BUILD)/netlist/top.v: $(GATE_BUILD)/netlist/inputs
	$(PYTHON) scripts/gate/netlist_top.py $(GATE_NETLIST) $(GATE_BUILD)/netlist/netlist.v $@ $(DESIGN)_gates \
	  || { rm -f $@; echo "FAIL gate: $(GATE_NETLIST) could not be wrapped"; exit 1; }
$(GATE_BUILD)/netlist/netlist.v: $(GATE_BUILD)/netlist/top.v ;

# RESET
gate-reset: $(GATE_DESIGN) scripts/gate/reset_tb.sv
	@mkdir -p $(GATE_BUILD)/reset $(REPORTS)
	$(GATE_TIME) -o $(GATE_BUILD)/reset/compile.time iverilog -g2012 -s reset_tb -Preset_tb.CORE_CHAINS=$(SCAN_CORE_CHAINS) -Preset_tb.FABRIC_CHAINS=$(SCAN_FABRIC_CHAINS) -o $(GATE_BUILD)/reset/sim \
	  scripts/gate/reset_tb.sv $(GATE_DESIGN) > $(GATE_BUILD)/reset/compile.log 2>&1 \
	  || { tail -20 $(GATE_BUILD)/reset/compile.log; \
	       echo "FAIL gate-reset: no simulation built" | tee $(REPORTS)/gate-reset.txt; exit 1; }
	-$(GATE_TIME) -o $(GATE_BUILD)/reset/sim.time vvp -n $(GATE_BUILD)/reset/sim > $(GATE_BUILD)/reset/sim.log 2>&1
	@{ echo "netlist $(GATE_NETLIST), Icarus four-state, all flops and latches start unknown"; \
	   grep -v '\$$finish called' $(GATE_BUILD)/reset/sim.log; \
	   echo "cost: compile $$(tail -1 $(GATE_BUILD)/reset/compile.time), simulation $$(tail -1 $(GATE_BUILD)/reset/sim.time)"; \
	 } > $(REPORTS)/gate-reset.txt
	$(call gate_verdict,gate-reset,$(GATE_BUILD)/reset/sim.log)

# SCAN FLUSH
SCAN_PORTS = $(shell expr $(SCAN_CORE_CHAINS) + $(SCAN_FABRIC_CHAINS))
# Chain lengths come from the stitch report, in chain order.
$(GATE_BUILD)/flush/obj/flush_sim: $(GATE_DESIGN) scripts/gate/flush_tb.sv
	@mkdir -p $(GATE_BUILD)/flush
	$(GATE_TIME) -o $(GATE_BUILD)/flush/build.time $(VERILATOR) --top-module flush_tb -GCHAINS=$(SCAN_PORTS) -Mdir $(GATE_BUILD)/flush/obj \
	  -o flush_sim scripts/gate/flush_tb.sv $(GATE_DESIGN) > $(GATE_BUILD)/flush/build.log 2>&1 \
	  || { tail -20 $(GATE_BUILD)/flush/build.log; echo "FAIL scan-flush: no simulation built"; exit 1; }

scan-flush: $(GATE_BUILD)/flush/obj/flush_sim
	@mkdir -p $(REPORTS)
	@test -f $(GATE_CHAINS) || { echo "FAIL scan-flush: no chain report at $(GATE_CHAINS)" | tee $(REPORTS)/scan-flush.txt; exit 1; }
	-lengths=$$(sed -n 's/^chain [0-9]* on [a-z_]*: \([0-9]*\) flops.*/\1/p' $(GATE_CHAINS) | paste -sd,); \
	  $(GATE_TIME) -o $(GATE_BUILD)/flush/sim.time $< $(GATE_RANDOM) +lengths=$$lengths > $(GATE_BUILD)/flush/sim.log 2>&1
	@{ echo "netlist $(GATE_NETLIST), chains from $(GATE_CHAINS), Verilator from a random start"; \
	   grep -E '^(PASS|FAIL)' $(GATE_BUILD)/flush/sim.log; \
	   echo "cost: build $$(tail -1 $(GATE_BUILD)/flush/build.time), simulation $$(tail -1 $(GATE_BUILD)/flush/sim.time)"; \
	 } > $(REPORTS)/scan-flush.txt
	$(call gate_verdict,scan-flush,$(GATE_BUILD)/flush/sim.log)

# POWER RATIO
# The workload is recorded whole. The idle run is first run to its end for its verdict and its quiet
# window, then again with only that window recorded. Most net and instance names from synthesis begin
# with an underscore, which Verilator leaves out of a trace unless told otherwise.
POWER_RUN = $(GATE_BUILD)/power
$(POWER_RUN)/obj/power_sim: $(GATE_DESIGN) tb/fjord_pimc_tb.sv scripts/gate/power_top.sv
	@mkdir -p $(POWER_RUN)
	$(GATE_TIME) -o $(POWER_RUN)/build.time $(VERILATOR) --trace-saif --trace-underscore --top-module power_top \
	  -Mdir $(POWER_RUN)/obj -o power_sim tb/fjord_pimc_tb.sv scripts/gate/power_top.sv $(GATE_DESIGN) \
	  > $(POWER_RUN)/build.log 2>&1 \
	  || { tail -20 $(POWER_RUN)/build.log; echo "FAIL power-ratio: no simulation built"; exit 1; }

power-ratio: $(POWER_RUN)/obj/power_sim
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/power-ratio.txt $(POWER_RUN)/*.saif
	@test -f $(GATE_DB) || { echo "FAIL power-ratio: no database at $(GATE_DB)" | tee $(REPORTS)/power-ratio.txt; exit 1; }
	@test $(GATE_SPEF) = placement -o -f $(GATE_SPEF) \
	  || { echo "FAIL power-ratio: no parasitics at $(GATE_SPEF)" | tee $(REPORTS)/power-ratio.txt; exit 1; }
	$(GATE_TIME) -o $(POWER_RUN)/workload.time $< $(GATE_RANDOM) +test=workload +activity=$(POWER_RUN)/workload.saif \
	  > $(POWER_RUN)/workload.log 2>&1 & workload=$$!; \
	$(GATE_TIME) -o $(POWER_RUN)/idle.time $< $(GATE_RANDOM) +test=idle > $(POWER_RUN)/idle.log 2>&1; \
	wait $$workload; \
	for run in workload idle; do \
	  grep -q '^BENCH PASS' $(POWER_RUN)/$$run.log && ! grep -q 'BENCH FAIL' $(POWER_RUN)/$$run.log \
	    || { echo "FAIL power-ratio: the $$run run does not pass on the netlist" | tee $(REPORTS)/power-ratio.txt; exit 1; }; \
	done
	from=$$(sed -n 's/^FIGURE idle_from_ns //p' $(POWER_RUN)/idle.log); \
	to=$$(sed -n 's/^FIGURE idle_to_ns //p' $(POWER_RUN)/idle.log); \
	$(GATE_TIME) -o $(POWER_RUN)/idle_window.time $< $(GATE_RANDOM) +test=idle +activity=$(POWER_RUN)/idle.saif \
	  +from_ns=$${from:-0} +to_ns=$${to:-0} > $(POWER_RUN)/idle_window.log 2>&1; \
	GATE_REPORT=$(REPORTS)/power-ratio.txt GATE_NETLIST=$(GATE_NETLIST) GATE_DB=$(GATE_DB) GATE_SPEF=$(GATE_SPEF) \
	GATE_IDLE_ACTIVITY=$(POWER_RUN)/idle.saif GATE_IDLE_FROM_NS=$${from:-0} \
	GATE_WORKLOAD_ACTIVITY=$(POWER_RUN)/workload.saif GATE_WORKLOAD_FROM_NS=0 THREADS=$(GATE_JOBS) \
	  $(GATE_TIME) -o $(POWER_RUN)/power.time $(OPENROAD) scripts/gate/power.tcl > $(POWER_RUN)/power.log 2>&1; \
	echo "bench: BENCH PASS in both runs on the netlist" >> $(REPORTS)/power-ratio.txt; \
	echo "cost: build $$(tail -1 $(POWER_RUN)/build.time), workload $$(tail -1 $(POWER_RUN)/workload.time)," \
	  "idle $$(tail -1 $(POWER_RUN)/idle.time), idle window $$(tail -1 $(POWER_RUN)/idle_window.time)," \
	  "power $$(tail -1 $(POWER_RUN)/power.time)" >> $(REPORTS)/power-ratio.txt
	$(call gate_verdict,power-ratio,$(POWER_RUN)/power.log)
