# ----------------------------------------------------------------------------
# analysis.mk : analyses of a routed database and of two builds
# ----------------------------------------------------------------------------
# The database, its parasitics and logs default to the flow's own. No
# target depends on them, so that an analysis never starts a flow stage.

ANALYSIS_FLOW      ?= build/flow
ANALYSIS_ODB       ?= $(ANALYSIS_FLOW)/11_final.odb
ANALYSIS_SLOW_SPEF ?= $(ANALYSIS_FLOW)/views/dmtrx_slow.spef
ANALYSIS_FAST_SPEF ?= $(ANALYSIS_FLOW)/views/dmtrx_fast.spef
ANALYSIS_LOGS      ?= $(ANALYSIS_FLOW)/logs
ANALYSIS_OUT       ?= build/analysis
ANALYSIS_UNDER     ?= 55.6
ANALYSIS_CLOCK     ?= clk_dsp
ANALYSIS_OPENROAD  := timeout 1800 openroad -no_init -no_splash -threads 4 -exit

ANALYSIS_CLOCKS    ?= propagated

export ANALYSIS_ODB ANALYSIS_SLOW_SPEF ANALYSIS_FAST_SPEF ANALYSIS_LOGS ANALYSIS_OUT ANALYSIS_CLOCKS

# Run one session into $(ANALYSIS_OUT)/NAME.log. Its report NAME.txt must
# exist afterwards, because a crash can leave openroad with status 0.
define analysis_session
	@echo "== $(1)"
	@mkdir -p $(ANALYSIS_OUT)
	@rm -f $(ANALYSIS_OUT)/$(1).txt
	@$(2) > $(ANALYSIS_OUT)/$(1).log 2>&1 || { tail -20 $(ANALYSIS_OUT)/$(1).log; echo "$(1) failed, see $(ANALYSIS_OUT)/$(1).log"; exit 1; }
	@test -s $(ANALYSIS_OUT)/$(1).txt || { tail -20 $(ANALYSIS_OUT)/$(1).log; echo "$(1) wrote no report, see $(ANALYSIS_OUT)/$(1).log"; exit 1; }
	@cat $(ANALYSIS_OUT)/$(1).txt
endef

.PHONY: worst-paths worst-paths-setup slack-histogram hold-buffers stage-slack stage-hold crossing-margin

# setup at SS in func mode, hold at FF in func and shift mode
worst-paths: worst-paths-setup
	$(call analysis_session,worst_paths_func_fast,ANALYSIS_MODE=func ANALYSIS_CORNER=fast $(ANALYSIS_OPENROAD) scripts/worst_paths.tcl)
	$(call analysis_session,worst_paths_shift_fast,ANALYSIS_MODE=shift ANALYSIS_CORNER=fast $(ANALYSIS_OPENROAD) scripts/worst_paths.tcl)

worst-paths-setup:
	$(call analysis_session,worst_paths_func_slow,ANALYSIS_MODE=func ANALYSIS_CORNER=slow $(ANALYSIS_OPENROAD) scripts/worst_paths.tcl)

# func-mode slack by clock and by unit, with placement parasitics, of a
# placed or clocked checkpoint (ANALYSIS_ODB, ANALYSIS_CLOCKS)
stage-slack:
	$(call analysis_session,stage_slack_setup,ANALYSIS_NAME=stage_slack_setup ANALYSIS_CORNER=slow $(ANALYSIS_OPENROAD) scripts/stage_slack.tcl)

stage-hold:
	$(call analysis_session,stage_slack_hold,ANALYSIS_NAME=stage_slack_hold ANALYSIS_CORNER=fast $(ANALYSIS_OPENROAD) scripts/stage_slack.tcl)

# endpoints of one clock under a setup slack at SS, by unit and class
slack-histogram:
	$(call analysis_session,slack_histogram_func_slow,ANALYSIS_MODE=func ANALYSIS_CORNER=slow \
	  ANALYSIS_UNDER=$(ANALYSIS_UNDER) ANALYSIS_CLOCK=$(ANALYSIS_CLOCK) $(ANALYSIS_OPENROAD) scripts/worst_paths.tcl)

hold-buffers:
	$(call analysis_session,hold_buffers,$(ANALYSIS_OPENROAD) scripts/hold_buffers.tcl)

# gearbox crossing slack at SS and FF, for the pin skew it tolerates
crossing-margin:
	$(call analysis_session,crossing_margin_slow,ANALYSIS_CORNER=slow $(ANALYSIS_OPENROAD) scripts/crossing_margin.tcl)
	$(call analysis_session,crossing_margin_fast,ANALYSIS_CORNER=fast $(ANALYSIS_OPENROAD) scripts/crossing_margin.tcl)

# Stage-by-stage comparison of this build with another one, e.g.
# make compare-builds OTHER=../other-clone/build
.PHONY: compare-builds

compare-builds:
	@test -n "$(OTHER)" || { echo "compare-builds: name the other build folder with OTHER="; exit 1; }
	python3 scripts/compare_builds.py build $(OTHER)

# Cells, standard-cell area and flops by unit, from synthesis's count by unit
# (each unit mapped on its own), as the implementation section's table
.PHONY: unit-table

unit-table:
	python3 scripts/unit_table.py $(ANALYSIS_FLOW)/reports/synth_units.txt
