# ----------------------------------------------------------------------------
# grade.mk : 1,200 MHz grade, design file and flow
# ----------------------------------------------------------------------------
# The grade has release 1.1's function: its sources are the patched copy
# that make eco-budget writes, and its design file is that copy's with the
# grade's clocks. Its flow is the base flow's, in a folder of its own, with
# only the clk_dsp and clk_afe periods changed.

GRADE         := build/g1200
GRADE_DESIGN  := $(GRADE)/design.json
# The SDC periods equal the design file's targets, which sign-off holds as
# the longest allowed: 833.3 ps is 1,200.05 MHz.
GRADE_CLOCKS  := clk_dsp=0.8333 clk_afe=6.6664
GRADE_PERIODS := CLK_DSP_PERIOD_PS=833.3 CLK_AFE_PERIOD_PS=6666.4

# The grade's own flow settings, read after the base's by every stage
# (flow/settings.tcl), and its clock offset table, which the tree stage
# applies and the hand-off carries beside the views. The committed text
# views are in a folder of their own.
GRADE_SETTINGS := grade/settings.tcl
GRADE_OFFSETS  := grade/offsets.tsv
GRADE_VIEWS    := grade/views
# The grade's ECO runs a second round on the first round's extraction.
GRADE_ECO_ROUNDS := 2

# A sub-make with FLOW=$(GRADE) runs the flow's own stage rules.
ifneq ($(FLOW),$(GRADE))

.PHONY: grade-design grade-place grade-cts grade-groute grade-route grade-final grade-backend \
        grade-update-views grade-signoff grade-judge grade-signoff-scripts grade-view-checks grade-worst-paths grade-crossing-margin

GRADE_MAKE := FLOW_BUILD=$(GRADE) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) $(MAKE) --no-print-directory \
              FLOW=$(GRADE) DESIGN_JSON=$(GRADE_DESIGN) $(GRADE_PERIODS) \
              SETTINGS="flow/settings.tcl $(GRADE_SETTINGS)" OFFSETS=$(GRADE_OFFSETS) HANDOFF=$(GRADE)/handoff VIEWS_TARGET="make grade-backend" \
              ECO_ROUNDS=$(GRADE_ECO_ROUNDS)

$(GRADE)/design.inputs grade-design: FLOW := $(GRADE)

grade-design: $(GRADE_DESIGN)

$(GRADE)/design.inputs: $(ECO_TREE)/patched FORCE
	$(call refresh_inputs,$@,$(ECO_DESIGN) scripts/grade_design.py,$(GRADE_CLOCKS))

$(GRADE_DESIGN): $(GRADE)/design.inputs
	python3 scripts/grade_design.py $(ECO_DESIGN) $@ $(GRADE_CLOCKS)

grade-place: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE)/5_place.odb

grade-cts: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE)/7_cts.odb

grade-groute: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE)/8_shift_hold.odb

grade-route: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE)/9_route.odb

grade-final: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE)/11_final.gds

# GDS, views and the hand-off folder
grade-backend: $(GRADE_DESIGN)
	@$(GRADE_MAKE) backend

grade-update-views: grade-backend
	@$(GRADE_MAKE) update-views COMMITTED_DIR=$(GRADE_VIEWS)
	cp $(GRADE)/handoff/offsets.tsv $(GRADE_VIEWS)/

# The grade's sign-off, the project's own checks and the view checks on its
# database. Each always runs, and the target fails if any fails. The frozen
# table reads release 1.1's final database, so that is made first.
grade-signoff: grade-backend $(ECO)/11_final.odb
	@$(MAKE) --no-print-directory grade-judge

grade-judge:
	status=0; \
	signoff run signoff/dmtrx_1200.toml -j 8 $(SIGNOFF_FLAGS) | tee $(GRADE)/signoff.log || status=1; \
	$(MAKE) --no-print-directory grade-signoff-scripts || status=1; \
	$(MAKE) --no-print-directory grade-view-checks || status=1; \
	exit $$status

grade-signoff-scripts:
	FLOW_BUILD=$(GRADE) $(MAKE) --no-print-directory signoff-scripts CHECK_FLOW=$(GRADE) CHECK_DIR=$(GRADE)/checks \
	  CHECK_DESIGN=$(GRADE_DESIGN) CHECK_OFFSETS=$(GRADE_OFFSETS) $(GRADE_PERIODS)

grade-view-checks:
	@$(GRADE_MAKE) view-checks

# Setup at SS by clock and unit, and the worst setup paths, of the placed
# grade with ideal clocks; the same with the tree, and hold at FF
.PHONY: grade-place-slack grade-cts-slack

GRADE_ANALYSIS := FLOW_BUILD=$(GRADE) $(MAKE) --no-print-directory $(GRADE_PERIODS) ANALYSIS_FLOW=$(GRADE) \
                  ANALYSIS_SLOW_SPEF=placement ANALYSIS_FAST_SPEF=placement

grade-place-slack:
	@$(GRADE_ANALYSIS) ANALYSIS_ODB=$(GRADE)/5_place.odb ANALYSIS_OUT=$(GRADE)/analysis_place ANALYSIS_CLOCKS=ideal \
	  stage-slack worst-paths-setup

grade-cts-slack:
	@$(GRADE_ANALYSIS) ANALYSIS_ODB=$(GRADE)/7_cts.odb ANALYSIS_OUT=$(GRADE)/analysis_cts ANALYSIS_CLOCKS=propagated \
	  stage-slack stage-hold worst-paths

# Worst paths and the clk_dsp slack histogram of the grade's final
# database, on its hand-off SPEF at SS and FF
grade-worst-paths:
	@FLOW_BUILD=$(GRADE) $(MAKE) --no-print-directory $(GRADE_PERIODS) ANALYSIS_FLOW=$(GRADE) \
	  ANALYSIS_ODB=$(GRADE)/11_final.odb ANALYSIS_SLOW_SPEF=$(GRADE)/views/dmtrx_slow.spef \
	  ANALYSIS_FAST_SPEF=$(GRADE)/views/dmtrx_fast.spef ANALYSIS_LOGS=$(GRADE)/logs \
	  ANALYSIS_OUT=$(GRADE)/analysis worst-paths slack-histogram

# Gearbox crossing slack of the grade's final database at SS and FF
grade-crossing-margin:
	@FLOW_BUILD=$(GRADE) $(MAKE) --no-print-directory $(GRADE_PERIODS) ANALYSIS_FLOW=$(GRADE) \
	  ANALYSIS_ODB=$(GRADE)/11_final.odb ANALYSIS_SLOW_SPEF=$(GRADE)/views/dmtrx_slow.spef \
	  ANALYSIS_FAST_SPEF=$(GRADE)/views/dmtrx_fast.spef ANALYSIS_LOGS=$(GRADE)/logs \
	  ANALYSIS_OUT=$(GRADE)/analysis crossing-margin

endif
