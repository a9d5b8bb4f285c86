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
CHECK_DEF      ?= $(CHECK_FLOW)/11_final.def
CHECK_RULE_DEF ?= $(CHECK_FLOW)/9_route.def
CHECK_GDS      ?= $(CHECK_FLOW)/11_final.gds
CHECK_DESIGN   ?= design.json
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CHECK_TIMEOUT  := 1800
CHECK_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit
CHECK_SPACING  := timeout $(CHECK_TIMEOUT) python3 scripts/check_rule_spacing.py --lef $(CHECK_TECH_LEF)
CHECK_NAMES    := clocks_func_slow clocks_func_fast clocks_shift_slow clocks_shift_fast cells scan reset \
                  rule_spacing trunk_width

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
	$(call run_check,rule_spacing,$(CHECK_SPACING) --rule-def $(CHECK_RULE_DEF) --def $(CHECK_DEF) \
	  --report $(CHECK_DIR)/rule_spacing.txt \
	  && grep -q '^RULE SPACING CHECK PASS$$' $(CHECK_DIR)/rule_spacing.txt)
	$(call run_check,trunk_width,timeout $(CHECK_TIMEOUT) $$PYTHON_EXE scripts/trunk_widths.py --def $(CHECK_DEF) \
	  --gds $(CHECK_GDS) --width 0.16 --report $(CHECK_DIR)/trunk_width.txt \
	  && grep -q '^TRUNK WIDTH CHECK PASS$$' $(CHECK_DIR)/trunk_width.txt)
	@failed=0; \
	printf '%-20s %s\n' check result > $(CHECK_DIR)/summary.txt; \
	for name in $(CHECK_NAMES); do \
	  status=$$(cat $(CHECK_DIR)/$$name.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ]; then result=pass; else result="FAIL (status $$status, see $(CHECK_DIR)/$$name.log)"; failed=1; fi; \
	  printf '%-20s %s\n' $$name "$$result" >> $(CHECK_DIR)/summary.txt; \
	done; \
	cat $(CHECK_DIR)/summary.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Rule spacing check, shown failing
# ----------------------------------------------------------------------------
# The bad case puts data_a 18 nm from a ruled M3 stub and data_b 32 nm from
# a TAPER M7 segment taken at 0.16 um. data_c and data_d sit 18 and 20 nm
# from the pin access of a TAPER M2 segment and a TAPER VIA12, which the
# check leaves out. The target passes only when the check fails on the bad
# case naming data_a and data_b and no other, with the VIA12's M1 metal left
# out, and passes the good case.
.PHONY: rule-spacing-check-demo

RULE_SPACING_DEMO ?= build/rule_spacing_demo

rule-spacing-check-demo:
	rm -rf $(RULE_SPACING_DEMO) && mkdir -p $(RULE_SPACING_DEMO)
	status=0; $(CHECK_SPACING) --def tests/cases/rule_spacing_bad.def --report $(RULE_SPACING_DEMO)/bad.txt \
	  || status=$$?; test $$status = 1
	sed -n '/closer than/,$$p' $(RULE_SPACING_DEMO)/bad.txt
	grep -Eq '^clock_feed_out +M3 +data_a +wire +18\.0 +36 ' $(RULE_SPACING_DEMO)/bad.txt
	grep -Eq '^clock_feed_out +M7 +data_b +wire +32\.0 +72 .* TAPER wire ' $(RULE_SPACING_DEMO)/bad.txt
	test $$(grep -c '^clock_feed_out .*(' $(RULE_SPACING_DEMO)/bad.txt) = 2
	grep -Eq '^clock_feed_out +clock_trunk +M1 +0 +1 +0 +0$$' $(RULE_SPACING_DEMO)/bad.txt
	$(CHECK_SPACING) --def tests/cases/rule_spacing_good.def --report $(RULE_SPACING_DEMO)/good.txt
	sed -n '/closer than/,$$p' $(RULE_SPACING_DEMO)/good.txt
