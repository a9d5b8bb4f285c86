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

# A sub-make with FLOW=$(GRADE) runs the flow's own stage rules.
ifneq ($(FLOW),$(GRADE))

.PHONY: grade-design grade-place grade-cts grade-groute

GRADE_MAKE := FLOW_BUILD=$(GRADE) $(MAKE) --no-print-directory FLOW=$(GRADE) DESIGN_JSON=$(GRADE_DESIGN) $(GRADE_PERIODS)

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

endif
