# ----------------------------------------------------------------------------
# backend.mk : scan stitching to GDS, views and ECO
# ----------------------------------------------------------------------------
# Included at the end of the Makefile, whose hashing and stage macros these
# rules share. Each stage starts from the checkpoint before it.

VIEWS      := $(FLOW)/views
HANDOFF    ?= build/handoff
CORNERS    := slow fast
KLAYOUT    := klayout
LYT        := $(FLOW)/klayout.lyt
CELL_GDS   := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS  := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach master,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

.PHONY: stitch cts groute shift-hold route eco eco2 final gds views handoff update-views backend check-modes \
        signoff-timing routed-picture

stitch:  $(FLOW)/6_stitch.odb
cts:     $(FLOW)/7_cts.odb
groute:  $(FLOW)/8_groute.odb
shift-hold: $(FLOW)/8_shift_hold.odb
route:   $(FLOW)/9_route.odb
eco:     $(FLOW)/10_eco.odb
eco2:    $(FLOW)/10_eco2.odb
final:   $(FLOW)/11_final.odb
gds:     $(FLOW)/11_final.gds
backend: gds views handoff

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
$(FLOW)/6_stitch.inputs: $(FLOW)/5_place.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/5_place.odb flow/stitch.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(FLOW)/6_stitch.odb: $(FLOW)/6_stitch.inputs
	$(call run_stage,6_stitch,$(OPENROAD) flow/stitch.tcl)
	$(call run_stage,6_stitch_shift,FLOW_STAGE=6_stitch FLOW_MODE=shift $(OPENROAD) flow/modes.tcl)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(FLOW)/7_cts.inputs: $(FLOW)/6_stitch.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/6_stitch.odb flow/cts.tcl flow/clocks.tcl flow/chains.tcl flow/reports.tcl $(SETTINGS) $(SDC_FILES) $(OFFSETS),$(SDC_PERIODS))

$(FLOW)/7_cts.odb: $(FLOW)/7_cts.inputs
	$(call run_stage,7_cts,$(OPENROAD) flow/cts.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(FLOW)/8_groute.inputs: $(FLOW)/7_cts.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/7_cts.odb flow/groute.tcl flow/clocks.tcl flow/reports.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(FLOW)/8_groute.odb: $(FLOW)/8_groute.inputs
	$(call run_stage,8_groute,$(OPENROAD) flow/groute.tcl)

# Hold in shift mode, repaired on the global routes before the router
$(FLOW)/8_shift_hold.inputs: $(FLOW)/8_groute.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/8_groute.odb flow/shift_hold.tcl flow/shift_balance.tcl flow/clocks.tcl flow/reports.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(FLOW)/8_shift_hold.odb: $(FLOW)/8_shift_hold.inputs
	$(call run_stage,8_shift_hold,$(OPENROAD) flow/shift_hold.tcl)

$(FLOW)/9_route.inputs: $(FLOW)/8_shift_hold.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/8_shift_hold.odb flow/route.tcl flow/ruled_wires.tcl flow/reports.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(FLOW)/9_route.odb: $(FLOW)/9_route.inputs
	$(call run_stage,9_route,$(OPENROAD) flow/route.tcl)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
$(FLOW)/10_eco.inputs: $(FLOW)/9_route.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/9_route.odb flow/eco.tcl flow/eco_func.sh flow/ruled_wires.tcl flow/shift_balance.tcl flow/clocks.tcl flow/reports.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

# The func session is retried by flow/eco_func.sh on router stops.
$(FLOW)/10_eco.odb: $(FLOW)/10_eco.inputs
	$(call run_stage,10_eco_shift,FLOW_ECO_MODE=shift $(OPENROAD) flow/eco.tcl)
	$(call run_stage,10_eco,FLOW_BUILD=$(FLOW) flow/eco_func.sh $(OPENROAD))

# A second round of both sessions on the first round's database and its
# extraction, for what the first round's own edits and routes leave
# failing (ECO_ROUNDS=2). It changes nothing where nothing fails.
ECO_ROUNDS ?= 1
ECO_LAST   := $(if $(filter 2,$(ECO_ROUNDS)),10_eco2,10_eco)

$(FLOW)/10_eco2.inputs: $(FLOW)/10_eco.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/10_eco.odb flow/eco.tcl flow/eco_func.sh flow/ruled_wires.tcl flow/shift_balance.tcl flow/clocks.tcl flow/reports.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(FLOW)/10_eco2.odb: $(FLOW)/10_eco2.inputs
	$(call run_stage,10_eco2_shift,FLOW_ECO_ROUND=2 FLOW_ECO_MODE=shift $(OPENROAD) flow/eco.tcl)
	$(call run_stage,10_eco2,FLOW_ECO_ROUND=2 FLOW_BUILD=$(FLOW) flow/eco_func.sh $(OPENROAD))

# Deliberate test bugs for the ruled-wire check, each on a copy of the
# first round's start in a folder of its own. In the first, the south trunk
# is named for a new route (tests/cases/eco_trunk_cut.txt), so that its
# wire is taken off and laid again on another path. In the second, a hook
# takes the rule off the ruled nets for the route, as release 1.2.1 did
# (tests/cases/eco_rule_off.tcl), so that the router writes the trunk back
# at the default width. Each target passes only when the session stops on
# the trunk for that reason.
.PHONY: eco-trunk-check-demo eco-rule-off-check-demo

TRUNK_DEMO    := build/eco_trunk_demo
RULE_OFF_DEMO := build/eco_rule_off_demo

define eco_demo_start
	rm -rf $(1)
	mkdir -p $(1)/logs $(1)/reports
	cp $(FLOW)/10_eco_shift.odb $(FLOW)/9_route.spef $(1)/
	cp -r $(FLOW)/lib $(1)/
endef

eco-trunk-check-demo: $(FLOW)/10_eco.odb
	$(call eco_demo_start,$(TRUNK_DEMO))
	! FLOW_BUILD=$(TRUNK_DEMO) FLOW_ECO_REROUTE_START=tests/cases/eco_trunk_cut.txt \
	  flow/eco_func.sh $(OPENROAD) > $(TRUNK_DEMO)/eco.log 2>&1
	grep -A4 "^net .*path" $(TRUNK_DEMO)/reports/eco_ruled_wires.txt
	grep "ECO func: ruled nets broken: .*clock_trunk_south_out (path changed)" $(TRUNK_DEMO)/logs/10_eco_attempt1.log

eco-rule-off-check-demo: $(FLOW)/10_eco.odb
	$(call eco_demo_start,$(RULE_OFF_DEMO))
	! FLOW_BUILD=$(RULE_OFF_DEMO) FLOW_ECO_TEST_HOOK=tests/cases/eco_rule_off.tcl \
	  flow/eco_func.sh $(OPENROAD) > $(RULE_OFF_DEMO)/eco.log 2>&1
	grep -A4 "^net .*path" $(RULE_OFF_DEMO)/reports/eco_ruled_wires.txt
	grep "ECO func: ruled nets broken: .*clock_trunk_south_out (.*segments narrower than the rule" $(RULE_OFF_DEMO)/logs/10_eco_attempt1.log

# ----------------------------------------------------------------------------
# Finishing and GDS
# ----------------------------------------------------------------------------
$(FLOW)/11_final.inputs: $(FLOW)/$(ECO_LAST).odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/$(ECO_LAST).odb flow/finish.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(FLOW)/11_final.odb: $(FLOW)/11_final.inputs
	$(call run_stage,11_final,FLOW_FINISH_START=$(ECO_LAST) $(OPENROAD) flow/finish.tcl)

# The layer map of the platform's technology file puts pins on datatype 251
# and labels on 2. LEF paths in it count from the DEF's folder.
$(LYT): $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$$PYTHON_EXE $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(FLOW)

# The fake memories ship no layout and stay empty cells.
$(FLOW)/11_final.gds: $(FLOW)/11_final.odb $(LYT)
	$(call run_stage,11_gds,GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=dmtrx \
	  -rd in_def=$(FLOW)/11_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(LYT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -E "^\[ERROR\]" $(FLOW)/logs/11_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each Liberty model is written in a session of its own, so that a corner
# never takes another's clock-to-output. The constraints are written with
# both corners' parasitics loaded, and the final timing of each mode is
# reported one corner a session on the same parasitics.
VIEW_MODES   := func shift
VIEW_SPEFS   := $(foreach corner,$(CORNERS),$(VIEWS)/dmtrx_$(corner).spef)
VIEW_FILES   := $(VIEWS)/dmtrx.lef $(VIEWS)/dmtrx.v $(foreach mode,$(VIEW_MODES),$(VIEWS)/dmtrx_$(mode).sdc) \
                $(foreach corner,$(CORNERS),$(VIEWS)/dmtrx_$(corner).lib) $(VIEW_SPEFS)
VIEW_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(FLOW)/reports/final_$(mode)_$(corner).txt))
VIEWS_TARGET ?= make handoff
VIEW_RUN     := FLOW_BUILD=$(FLOW) FLOW_VIEWS_TARGET="$(VIEWS_TARGET)" $(OPENROAD) flow/views.tcl

views: $(VIEW_FILES) $(VIEW_REPORTS)

$(FLOW)/views.inputs: $(FLOW)/11_final.odb FORCE
	$(call refresh_inputs,$@,$(FLOW)/11_final.odb $(FLOW)/11_final.v flow/views.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS) $(VIEWS_TARGET))

$(VIEWS)/dmtrx.lef $(VIEWS)/dmtrx.v &: $(FLOW)/views.inputs
	@mkdir -p $(VIEWS)
	$(call run_stage,views_layout,FLOW_VIEW=layout $(VIEW_RUN))

$(VIEWS)/dmtrx_%.lib $(VIEWS)/dmtrx_%.spef &: $(FLOW)/views.inputs
	@mkdir -p $(VIEWS)
	$(call run_stage,views_$*,FLOW_VIEW=$* $(VIEW_RUN))

$(VIEWS)/dmtrx_func.sdc $(VIEWS)/dmtrx_shift.sdc: $(VIEWS)/dmtrx_%.sdc: $(FLOW)/views.inputs $(VIEW_SPEFS)
	$(call run_stage,views_$*,FLOW_VIEW=$* $(VIEW_RUN))

$(FLOW)/reports/final_%_slow.txt: $(FLOW)/views.inputs $(VIEWS)/dmtrx_slow.spef
	$(call run_stage,views_timing_$*_slow,FLOW_VIEW=timing FLOW_MODE=$* FLOW_CORNER=slow $(VIEW_RUN))

$(FLOW)/reports/final_%_fast.txt: $(FLOW)/views.inputs $(VIEWS)/dmtrx_fast.spef
	$(call run_stage,views_timing_$*_fast,FLOW_VIEW=timing FLOW_MODE=$* FLOW_CORNER=fast $(VIEW_RUN))

# One folder for the top: the views, the GDS and the clock offset table
HANDOFF_FILES := $(patsubst $(VIEWS)/%,$(HANDOFF)/%,$(VIEW_FILES)) $(HANDOFF)/dmtrx.gds $(HANDOFF)/offsets.tsv

handoff: $(HANDOFF_FILES)

$(HANDOFF)/dmtrx.gds: $(FLOW)/11_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/offsets.tsv: $(OFFSETS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

# The text views that are committed, each compared by sign-off with the one
# just built
COMMITTED_VIEWS := dmtrx.lef dmtrx_slow.lib dmtrx_fast.lib dmtrx_func.sdc dmtrx_shift.sdc

COMMITTED_DIR   ?= views

update-views: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	@mkdir -p $(COMMITTED_DIR)
	cp $^ $(COMMITTED_DIR)/

# ----------------------------------------------------------------------------
# Checks and records
# ----------------------------------------------------------------------------
# Constraint checks of one checkpoint in one mode, e.g.
# make check-modes STAGE=9_route MODE=shift
STAGE ?= 11_final
MODE  ?= func
check-modes:
	$(call run_stage,modes_$(STAGE)_$(MODE),FLOW_STAGE=$(STAGE) FLOW_MODE=$(MODE) $(OPENROAD) flow/modes.tcl)

# Sign-off's timing group on the final database, outside the flow
signoff-timing: $(FLOW)/11_final.odb $(FLOW)/11_final.gds
	signoff run signoff/dmtrx.toml --only timing -j $(THREADS) --out $(FLOW)/signoff_timing

routed-picture: $(FLOW)/11_final.odb
	$$PYTHON_EXE flow/routed_picture.py $(FLOW)/11_final.def runs/routed.png
