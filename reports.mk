.PHONY: slvt-share acc-loops clock-slew clock-pins ir-share hold-cells

# INPUTS
# The targets read what exists and build nothing.
REPORT_DB   ?= $(BUILD)/6_final.odb
REPORT_SPEF ?= $(BUILD)/6_final.spef
IR_DIR      ?= build/signoff/$(DESIGN)/ir

# The specification's targets: the SLVT share of the standard cells and the block's own share of the
# supply for static IR drop on each rail
SLVT_MAX_PCT = 28
IR_SHARE_PCT = 1.0

# Sign-off analyses static IR at the kit's typical corner (0.70 V).
IR_SUPPLY_V = 0.70

CLOCK_SLEW_CORNERS = SS FF
CLOCK_SLEW_MODES   = func shift

# SESSIONS
# The last line of each report is its verdict. A session that stops on an error leaves none, so one is
# added from the log.
define report_session
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/$(1).txt
	@$(2) > $(LOGS)/report_$(1).log 2>&1; status=$$?; \
	case "$$(tail -1 $(REPORTS)/$(1).txt 2>/dev/null)" in \
	  "$(1) PASS:"*) [ $$status -eq 0 ] || echo "$(1) FAIL: ended with status $$status" >> $(REPORTS)/$(1).txt ;; \
	  "$(1) FAIL:"*) status=1 ;; \
	  *) echo "$(1) FAIL: stopped with status $$status: $$(grep -m1 '^Error\|ERROR' $(LOGS)/report_$(1).log)" \
	       >> $(REPORTS)/$(1).txt; status=1 ;; \
	esac; \
	cat $(REPORTS)/$(1).txt; exit $$status
endef

slvt-share:
	$(call report_session,slvt-share,REPORT_DB=$(REPORT_DB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) THREADS=1 \
	  $(OPENROAD) scripts/reports/slvt_share.tcl)

acc-loops:
	$(call report_session,acc-loops,REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) THREADS=2 \
	  $(OPENROAD) scripts/reports/acc_loops.tcl)

hold-cells:
	$(call report_session,hold-cells,REPORT_DB=$(REPORT_DB) THREADS=1 $(OPENROAD) scripts/reports/hold_cells.tcl)

# Every clock pin over sign-off's clock-pin slew limit at the typical corner, with the branch spread and
# the port registers' window at that corner. A listing for diagnosis: sign-off judges the pins.
CLOCK_PIN_CORNER  = TT
CLOCK_PIN_SLEW_PS = 60

clock-pins:
	$(call report_session,clock-pins,REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) CORNER=$(CLOCK_PIN_CORNER) \
	  CLOCK_PIN_SLEW_PS=$(CLOCK_PIN_SLEW_PS) THREADS=2 $(OPENROAD) scripts/reports/clock_pins.tcl)

ir-share:
	$(call report_session,ir-share,IR_DIR=$(IR_DIR) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) IR_SHARE_PCT=$(IR_SHARE_PCT) \
	  IR_SUPPLY_V=$(IR_SUPPLY_V) tclsh scripts/reports/ir_share.tcl)

# One session for each corner and mode, the two modes of a corner side by side at two threads each.
# Their reports are joined in clock-slew.txt, and a part without a verdict counts as failed.
clock-slew:
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/clock-slew*.txt
	@for corner in $(CLOCK_SLEW_CORNERS); do \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    CORNER=$$corner MODE=$$mode REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) THREADS=2 \
	      $(OPENROAD) scripts/reports/clock_slew.tcl > $(LOGS)/report_clock-slew.$$corner.$$mode.log 2>&1 & \
	  done; \
	  wait; \
	done
	@failed=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    part=clock-slew.$$corner.$$mode; \
	    cat $(REPORTS)/$$part.txt >> $(REPORTS)/clock-slew.txt 2>/dev/null; \
	    if ! tail -1 $(REPORTS)/$$part.txt 2>/dev/null | grep -q "^$$part PASS:"; then \
	      failed=$$((failed + 1)); \
	      tail -1 $(REPORTS)/$$part.txt 2>/dev/null | grep -q "^$$part FAIL:" || \
	        echo "$$part FAIL: stopped: $$(grep -m1 '^Error\|ERROR' $(LOGS)/report_$$part.log)" >> $(REPORTS)/clock-slew.txt; \
	    fi; \
	    echo >> $(REPORTS)/clock-slew.txt; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock-slew PASS: every corner and mode within its limit" >> $(REPORTS)/clock-slew.txt; \
	else echo "clock-slew FAIL: $$failed of the corners and modes failed" >> $(REPORTS)/clock-slew.txt; fi; \
	cat $(REPORTS)/clock-slew.txt; test $$failed -eq 0
