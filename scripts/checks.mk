# ----------------------------------------------------------------------------
# checks.mk : the project's own sign-off scripts
# ----------------------------------------------------------------------------
# Included by the Makefile. Every script runs whatever the others give, each
# on one thread and at most four at a time, and the target fails when any of
# them misses, cannot run or runs out of time. An OpenROAD check passes only
# when its report ends in a pass as well, since a crash can exit with 0.

CHECK_FLOW     ?= build/flow
CHECK_DIR      ?= build/checks
CHECK_ODB      ?= $(CHECK_FLOW)/11_final.odb
CHECK_DESIGN   ?= design.json
CHECK_TIMEOUT  := 1800
CHECK_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit
CHECK_NAMES    := clocks_func_slow clocks_func_fast clocks_shift_slow clocks_shift_fast cells scan reset

# run one check into NAME.log and keep its exit status in NAME.status
define run_check
	@echo "== check $(1)"
	@{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1 && echo 0 > $(CHECK_DIR)/$(1).status || echo $$? > $(CHECK_DIR)/$(1).status
endef

.PHONY: signoff-scripts

signoff-scripts:
	@rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	@echo "== check clocks, 2 modes at 2 corners"
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    name=clocks_$${mode}_$$corner; \
	    ( CHECK_ODB=$(CHECK_ODB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_DIR) \
	      $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(CHECK_DIR)/$$name.log 2>&1 \
	      && grep -q '^CLOCK CHECK PASS$$' $(CHECK_DIR)/$$name.txt \
	      && echo 0 > $(CHECK_DIR)/$$name.status || echo $$? > $(CHECK_DIR)/$$name.status ) & \
	  done; \
	done; \
	wait
	$(call run_check,cells,CHECK_ODB=$(CHECK_ODB) CHECK_SCAN_ODB=$(CHECK_FLOW)/2_scan.odb CHECK_OUT=$(CHECK_DIR) \
	  $(CHECK_OPENROAD) scripts/check_cells.tcl && grep -q '^CELL CHECK PASS$$' $(CHECK_DIR)/cells.txt)
	$(call run_check,scan,CHECK_ODB=$(CHECK_ODB) CHECK_CHAINS=$(CHECK_FLOW)/scan_chains.txt CHECK_OUT=$(CHECK_DIR) \
	  timeout $(CHECK_TIMEOUT) scripts/check_scan.sh)
	$(call run_check,reset,CHECK_DESIGN=$(CHECK_DESIGN) timeout $(CHECK_TIMEOUT) scripts/check_reset.sh $(CHECK_DIR)/reset)
	@failed=0; \
	printf '%-20s %s\n' check result > $(CHECK_DIR)/summary.txt; \
	for name in $(CHECK_NAMES); do \
	  status=$$(cat $(CHECK_DIR)/$$name.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ]; then result=pass; else result="FAIL (status $$status, see $(CHECK_DIR)/$$name.log)"; failed=1; fi; \
	  printf '%-20s %s\n' $$name "$$result" >> $(CHECK_DIR)/summary.txt; \
	done; \
	cat $(CHECK_DIR)/summary.txt; \
	exit $$failed
