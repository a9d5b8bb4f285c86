# ----------------------------------------------------------------------------
# views.mk : checks of the hand-off views
# ----------------------------------------------------------------------------
# Included by the Makefile after flow/backend.mk. The target fails when any
# check misses, cannot run or runs out of time. A check passes only when it
# exits with 0 and its log holds its PASS line, since a crash can exit with 0.

VIEW_CHECK_DIR     ?= $(HANDOFF)/checks
VIEW_CHECK_TIMEOUT := 1800
VIEW_STA           := timeout $(VIEW_CHECK_TIMEOUT) sta -no_splash -exit
VIEW_PYTHON        := timeout $(VIEW_CHECK_TIMEOUT) python3
VIEW_TIMING_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),timing_$(mode)_$(corner)))
VIEW_CHECKS        := $(VIEW_TIMING_CHECKS) pins abstract

.PHONY: view-checks

# hand-off SDC in OpenSTA, one mode and corner a session, four at a time
view-checks: handoff $(VIEW_REPORTS) | $(FLOW)/lib/unpacked
	@rm -rf $(VIEW_CHECK_DIR) && mkdir -p $(VIEW_CHECK_DIR)
	@echo "== view checks: timing, 2 modes at 2 corners"
	@for mode in $(VIEW_MODES); do \
	  for corner in $(CORNERS); do \
	    name=timing_$${mode}_$$corner; \
	    ( FLOW_BUILD=$(FLOW) VIEW_DIR=$(HANDOFF) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      $(VIEW_STA) scripts/check_view_timing.tcl > $(VIEW_CHECK_DIR)/$$name.log 2>&1 \
	      && echo 0 > $(VIEW_CHECK_DIR)/$$name.status || echo $$? > $(VIEW_CHECK_DIR)/$$name.status ) & \
	  done; \
	done; \
	wait
	@echo "== view checks: pins"
	@$(VIEW_PYTHON) scripts/check_view_pins.py --views $(HANDOFF) > $(VIEW_CHECK_DIR)/pins.log 2>&1 \
	  && echo 0 > $(VIEW_CHECK_DIR)/pins.status || echo $$? > $(VIEW_CHECK_DIR)/pins.status
	@echo "== view checks: abstract"
	@$(VIEW_PYTHON) scripts/check_view_abstract.py --lef $(HANDOFF)/dmtrx.lef > $(VIEW_CHECK_DIR)/abstract.log 2>&1 \
	  && echo 0 > $(VIEW_CHECK_DIR)/abstract.status || echo $$? > $(VIEW_CHECK_DIR)/abstract.status
	@for name in $(VIEW_CHECKS); do \
	  status=$$(cat $(VIEW_CHECK_DIR)/$$name.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ] && grep -q '^PASS ' $(VIEW_CHECK_DIR)/$$name.log; then \
	    printf 'PASS  view check %s\n' $$name; \
	  else \
	    printf 'FAIL  view check %s (status %s, see %s)\n' $$name "$$status" $(VIEW_CHECK_DIR)/$$name.log; \
	  fi; \
	done | tee $(VIEW_CHECK_DIR)/summary.txt; \
	! grep -q '^FAIL' $(VIEW_CHECK_DIR)/summary.txt
