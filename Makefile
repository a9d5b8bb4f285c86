# ----------------------------------------------------------------------------
# Makefile : build targets of dmtrx
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -eo pipefail -c

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------
# Each stage starts from the checkpoint of the one before and runs again only
# when the content of its inputs changes. A stage's input list is hashed into
# N_stage.inputs, which is rewritten only when the hash differs, so file dates
# alone never start a stage.

DESIGN_JSON ?= design.json
FLOW        := build/flow
THREADS     := 8

json_list    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES    = $(call json_list,files)
RTL_INCLUDE  = $(call json_list,inc)
RTL_HEADERS  = $(foreach dir,$(RTL_INCLUDE),$(wildcard $(dir)/*))

SETTINGS     := flow/settings.tcl
# the clock offset table that the tree stage applies
OFFSETS      := signoff/offsets.tsv
SDC_FILES    := constraints/dmtrx_func.sdc constraints/dmtrx_shift.sdc

# clk_dsp and clk_afe periods (ps), which the SDCs read from the environment.
# A speed grade passes its own on make's command line. Every stage that reads
# the SDCs hashes them with its inputs.
CLK_DSP_PERIOD_PS := 888.889
CLK_AFE_PERIOD_PS := 7111.112
SDC_PERIODS       = clk_dsp=$(CLK_DSP_PERIOD_PS) clk_afe=$(CLK_AFE_PERIOD_PS)
export CLK_DSP_PERIOD_PS CLK_AFE_PERIOD_PS

OPENROAD     := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS        := yosys -q

# hash the named files and any words after them into $(1)
define refresh_inputs
	@mkdir -p $(FLOW)/logs
	@new=$(1).new.$$$$; { sha256sum $(2); echo "$(3)"; } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "inputs changed: $(1)"; fi
endef

# run one stage, log it and record its run time
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW)/logs/$(1).log 2>&1 || { tail -30 $(FLOW)/logs/$(1).log; echo "$(1) failed, see $(FLOW)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/logs/times.txt
endef

.PHONY: synth scan floorplan pdn place flow check-floorplan ir congestion picture clean-flow FORCE

synth:     $(FLOW)/1_synth.v
scan:      $(FLOW)/2_scan.odb
floorplan: $(FLOW)/3_floorplan.odb
pdn:       $(FLOW)/4_pdn.odb
place:     $(FLOW)/5_place.odb
flow:      place check-floorplan

# run-time copies of the libraries: SS unpacked for ABC, macros renamed for FF
$(FLOW)/lib/unpacked:
	@mkdir -p $(FLOW)/lib
	@for file in $$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*; do \
	  case $$file in *SRAM*) continue;; *.gz) zcat $$file > $(FLOW)/lib/$$(basename $$file .gz);; *) cp $$file $(FLOW)/lib/;; esac; \
	done
	@for master in fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32; do \
	  sed "s/^library *( *$$master *)/library($${master}_fast)/" $$FLOW_HOME/platforms/asap7/lib/NLDM/$$master.lib > $(FLOW)/lib/$${master}_fast.lib; \
	done
	@touch $@

# Synthesis reads only the file lists of design.json, so its other entries
# (the bench's tests, for one) do not start it again.
$(FLOW)/1_synth.inputs: FORCE
	$(call refresh_inputs,$@,$(RTL_FILES) $(RTL_HEADERS) flow/synth.tcl $(SETTINGS),$(RTL_FILES) $(RTL_INCLUDE))

$(FLOW)/1_synth.v: $(FLOW)/1_synth.inputs $(FLOW)/lib/unpacked
	$(call run_stage,1_synth,FLOW_RTL="$(RTL_FILES)" FLOW_INCLUDE="$(RTL_INCLUDE)" $(YOSYS) -l $(FLOW)/logs/1_synth.yosys.log -c flow/synth.tcl)

$(FLOW)/2_scan.inputs: $(FLOW)/1_synth.v FORCE
	$(call refresh_inputs,$@,$(FLOW)/1_synth.v flow/scan.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(FLOW)/2_scan.odb: $(FLOW)/2_scan.inputs
	$(call run_stage,2_scan,$(OPENROAD) flow/scan.tcl)

$(FLOW)/3_floorplan.inputs: $(FLOW)/2_scan.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/2_scan.odb flow/floorplan.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(FLOW)/3_floorplan.odb: $(FLOW)/3_floorplan.inputs
	$(call run_stage,3_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/4_pdn.inputs: $(FLOW)/3_floorplan.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/3_floorplan.odb flow/pdn.tcl $(SETTINGS))

$(FLOW)/4_pdn.odb: $(FLOW)/4_pdn.inputs
	$(call run_stage,4_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW)/5_place.inputs: $(FLOW)/4_pdn.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/4_pdn.odb flow/place.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(FLOW)/5_place.odb: $(FLOW)/5_place.inputs
	$(call run_stage,5_place,$(OPENROAD) flow/place.tcl)

check-floorplan: $(FLOW)/5_place.odb
	$(call run_stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

# analyses of the placed design, outside CI
ir: $(FLOW)/5_place.odb
	$(call run_stage,ir,$(OPENROAD) flow/ir.tcl)
	@grep -h -A9 "IR report" $(FLOW)/logs/ir.log | grep -E "Net |Worstcase IR|Percentage"

congestion: $(FLOW)/5_place.odb
	$(call run_stage,congestion,$(OPENROAD) flow/congestion.tcl)
	@grep -A10 "Final congestion report" $(FLOW)/logs/congestion.log

picture: $(FLOW)/5_place.odb
	@echo 'read_db $(FLOW)/5_place.odb; write_def $(FLOW)/5_place.def' > $(FLOW)/write_def.tcl
	$(call run_stage,picture,$(OPENROAD) $(FLOW)/write_def.tcl)
	$$PYTHON_EXE flow/picture.py $(FLOW)/5_place.def runs/placed.png place

clean-flow:
	rm -rf $(FLOW)/[0-9]_* $(FLOW)/logs $(FLOW)/reports

FORCE:

# ----------------------------------------------------------------------------
# Tests and continuous integration
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/dmtrx.toml
PLACED_DB      := $(FLOW)/5_place.odb

.PHONY: test reset-paths bench early ci grade-bench

# model and unit tests
test:
	python3 -m pytest -q tests

# asynchronous resets into the load of a register that they do not clear
reset-paths:
	python3 scripts/reset_paths.py

# the testbench on the RTL, with coverage and mutants. Mutants run in a
# session of their own: run beside coverage, a bench script was once
# started while still being written ("Text file busy").
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/ci
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/ci_mutants

# constraints and taps of the placed design
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# the 1,200 MHz grade's locked files, design file and bench at its period
grade-bench: grade-design
	signoff run signoff/dmtrx_1200.toml --only lock,design,bench --out build/signoff/ci_grade

ci: test bench flow early grade-bench rule-spacing-check-demo
include flow/backend.mk

# ----------------------------------------------------------------------------
# Sign-off feed points
# ----------------------------------------------------------------------------
# The bump grid's feed points, written by the drop analysis, committed for
# the sign-off configuration.
signoff/dmtrx_power.toml: $(FLOW)/reports/power_sources.toml
	{ echo "# ----------------------------------------------------------------------------"; \
	  echo "# dmtrx_power.toml : bump feed points, generated by make from flow/ir.tcl"; \
	  echo "# ----------------------------------------------------------------------------"; \
	  echo "[power]"; cat $<; } > $@
include scripts/checks.mk
include scripts/views.mk
include scripts/analysis.mk
include eco/eco.mk
include flow/grade.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.0.1 is built to GDS and the views and judged by the sign-off
# command and the project's own checks (signoff-base), then the release 1.1
# ECO is made on its database and judged the same way (eco-signoff). The
# 1,200 MHz grade of release 1.2 is built beside them (grade-backend), in a
# folder of its own and at the same pinned thread counts, so that its
# results do not depend on what runs beside it. Every step always runs, and
# the target fails if any fails.
#
# The two sides share these files, and each is written by one step only:
#   build/eco/tree/, build/eco/design.json, build/eco/tree.inputs
#       the patched copy of the sources, which the grade builds from, is
#       written before either side starts (side-prepare); later steps only
#       hash it again, through a temporary file of their own
#   build/eco/11_final.odb
#       written by the release side (eco-budget); the grade's frozen table
#       reads it, so the grade's sign-off run waits for that step
.PHONY: signoff signoff-base signoff-sides side-prepare side-base \
        side-eco-layout side-eco side-grade-layout side-grade

# SIGNOFF_FLAGS=--release judges the release bars as well.
SIGNOFF_FLAGS ?=

SIDE_STATUS := build/signoff_status
SIDE_LOGS   := build/signoff_prepare.log build/signoff_releases.log build/signoff_grade.log
SIDE_STEPS  := prepare base eco-layout eco grade-layout grade

signoff:
	@mkdir -p $(SIDE_STATUS) && rm -f $(SIDE_STATUS)/* $(SIDE_LOGS)
	@$(MAKE) --no-print-directory -j2 signoff-sides
	@cat $(SIDE_LOGS); \
	status=0; \
	for step in $(SIDE_STEPS); do \
	  result=$$(cat $(SIDE_STATUS)/$$step 2>/dev/null || echo "not run"); \
	  [ "$$result" = 0 ] || { echo "make signoff: step $$step failed ($$result)"; status=1; }; \
	done; \
	echo "make signoff: releases 1.0.1, 1.1 and 1.2 $$( [ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# run one make target as a step of a side, into its log, keeping its status
define side_step
	@echo "== make $(2)" >> $(3)
	@$(MAKE) --no-print-directory -j1 $(2) >> $(3) 2>&1 && echo 0 > $(SIDE_STATUS)/$(1) || echo $$? > $(SIDE_STATUS)/$(1)
endef

signoff-sides: side-eco side-grade

side-prepare:
	$(call side_step,prepare,grade-design,build/signoff_prepare.log)

side-base: side-prepare
	$(call side_step,base,signoff-base,build/signoff_releases.log)

side-eco-layout: side-base
	$(call side_step,eco-layout,eco-budget,build/signoff_releases.log)

side-eco: side-eco-layout
	$(call side_step,eco,eco-signoff,build/signoff_releases.log)

side-grade-layout: side-prepare
	$(call side_step,grade-layout,grade-backend,build/signoff_grade.log)

# the grade's frozen table reads release 1.1's final database
side-grade: side-grade-layout side-eco-layout
	$(call side_step,grade,grade-judge,build/signoff_grade.log)

signoff-base: backend
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) | tee build/signoff.log || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory view-checks || status=1; \
	exit $$status
