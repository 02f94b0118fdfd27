.PHONY: check-views

# VIEWS READ BACK
# The check reads what exists and builds nothing. For each corner, one session times the block on its
# routed database, and a fresh one reads the views as the top does and compares. The block sessions of
# the two corners run side by side at two threads each.
CHECK_VIEWS_CORNERS ?= $(FINISH_VIEW_CORNERS)
CHECK_VIEWS_DB      ?= $(BUILD)/6_final.odb
CHECK_VIEWS_SPEF    ?= $(BUILD)/6_final.spef
CHECK_VIEWS_NETLIST ?= $(BUILD)/6_final.v
CHECK_VIEWS_DIR     ?= $(BUILD)/check_views

check-views:
	@mkdir -p $(REPORTS) $(LOGS) $(CHECK_VIEWS_DIR)
	@rm -f $(REPORTS)/check-views*.txt $(CHECK_VIEWS_DIR)/block_*.tcl
	@for corner in $(CHECK_VIEWS_CORNERS); do \
	  CHECK_PART=block CORNER=$$corner CHECK_DIR=$(CHECK_VIEWS_DIR) REPORT_DB=$(CHECK_VIEWS_DB) \
	    REPORT_SPEF=$(CHECK_VIEWS_SPEF) THREADS=2 \
	    $(OPENROAD) scripts/check_views.tcl > $(LOGS)/report_check-views.$$corner.block.log 2>&1 & \
	done; \
	wait; true
	@for corner in $(CHECK_VIEWS_CORNERS); do \
	  CHECK_PART=views CORNER=$$corner CHECK_DIR=$(CHECK_VIEWS_DIR) VIEWS=$(VIEWS) \
	    NETLIST=$(CHECK_VIEWS_NETLIST) THREADS=1 \
	    $(OPENROAD) scripts/check_views.tcl > $(LOGS)/report_check-views.$$corner.log 2>&1; \
	done; true
	@failed=0; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
	  for part in check-views.$$corner.block check-views.$$corner; do \
	    cat $(REPORTS)/$$part.txt >> $(REPORTS)/check-views.txt 2>/dev/null; \
	    if ! tail -1 $(REPORTS)/$$part.txt 2>/dev/null | grep -q "^$$part PASS:"; then \
	      failed=$$((failed + 1)); \
	      tail -1 $(REPORTS)/$$part.txt 2>/dev/null | grep -q "^$$part FAIL:" || \
	        echo "$$part FAIL: stopped: $$(grep -m1 '^Error\|ERROR' $(LOGS)/report_$$part.log)" >> $(REPORTS)/check-views.txt; \
	    fi; \
	    echo >> $(REPORTS)/check-views.txt; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "check-views PASS: the views agree with the block at $(CHECK_VIEWS_CORNERS)" >> $(REPORTS)/check-views.txt; \
	else \
	  echo "check-views FAIL: $$failed of the sessions failed" >> $(REPORTS)/check-views.txt; \
	fi; \
	cat $(REPORTS)/check-views.txt; test $$failed -eq 0
