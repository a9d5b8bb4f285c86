# ----------------------------------------------------------------------------
# eco.mk : ENERGY_BUDGET reset value ECO on the release database
# ----------------------------------------------------------------------------
# Included by the Makefile. Each step hashes its inputs like the flow's
# stages and logs into build/eco/logs.

ECO          := build/eco
ECO_TREE     := $(ECO)/tree
ECO_DESIGN   := $(ECO)/design.json
ECO_START    ?= build/flow
ECO_PATCH    := eco/budget.patch
ECO_COPIED   := rtl model tb tests design.json
ECO_REGISTER := energy_budget
ECO_PREFIX   := eco_budget

ECO_TIMING   := $(foreach state,before after,$(foreach mode,$(VIEW_MODES),$(ECO)/reports/timing_$(state)_$(mode).txt))

# A sub-make with FLOW=$(ECO) builds the library copies by the Makefile's
# own rule, and reads this file again: it then needs none of the rules.
ifneq ($(FLOW),$(ECO))

.PHONY: eco-budget eco-budget-steps

# Logs, times and the design file of every step are the ECO's own.
$(ECO)/% eco-budget eco-budget-steps: FLOW        := $(ECO)
$(ECO)/% eco-budget eco-budget-steps: DESIGN_JSON := $(ECO_DESIGN)

eco-budget:
	@mkdir -p $(ECO)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-budget-steps; \
	echo "eco-budget $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/logs/times.txt
	@cat $(ECO)/reports/eco_budget.txt

eco-budget-steps: $(ECO)/reports/eco_budget.txt

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(ECO)/tree.inputs: FORCE
	$(call refresh_inputs,$@,$(ECO_PATCH) eco/tree.sh $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))

$(ECO_TREE)/patched: $(ECO)/tree.inputs
	$(call run_stage,eco_tree,eco/tree.sh $(ECO_TREE) $(ECO_DESIGN) $(ECO_PATCH) $(ECO_COPIED))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
$(ECO)/lib/unpacked:
	@$(MAKE) --no-print-directory FLOW=$(ECO) $@

# Typical copies of the macro views under a third library name, for the
# sessions that load all three corners
$(ECO)/lib/typical: $(ECO)/lib/unpacked
	@for master in fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32; do \
	  sed "s/^library *( *$$master *)/library($${master}_typical)/" $$FLOW_HOME/platforms/asap7/lib/NLDM/$$master.lib > $(ECO)/lib/$${master}_typical.lib; \
	done
	@touch $@

$(ECO)/1_synth.inputs: $(ECO_TREE)/patched FORCE
	$(call refresh_inputs,$@,$(RTL_FILES) $(RTL_HEADERS) flow/synth.tcl $(SETTINGS),$(RTL_FILES) $(RTL_INCLUDE))

$(ECO)/1_synth.v: $(ECO)/1_synth.inputs $(ECO)/lib/unpacked
	$(call run_stage,eco_synth,FLOW_BUILD=$(ECO) FLOW_RTL="$(RTL_FILES)" FLOW_INCLUDE="$(RTL_INCLUDE)" \
	  $(YOSYS) -l $(ECO)/logs/eco_synth.yosys.log -c flow/synth.tcl)

# ----------------------------------------------------------------------------
# Cones of the changed register bits
# ----------------------------------------------------------------------------
$(ECO)/cones.inputs: $(ECO)/1_synth.v FORCE
	$(call refresh_inputs,$@,$(ECO)/1_synth.v $(ECO_START)/1_synth.v eco/cones.tcl eco/cones.py $(SETTINGS),$(ECO_REGISTER) $(ECO_PREFIX))

$(ECO)/cones.txt: $(ECO)/cones.inputs
	$(call run_stage,eco_cones_new,FLOW_BUILD=$(ECO) ECO_NETLIST=$(ECO)/1_synth.v ECO_REGISTER=$(ECO_REGISTER) \
	  ECO_CONES=$(ECO)/cones_new.json $(YOSYS) -c eco/cones.tcl)
	$(call run_stage,eco_cones_old,FLOW_BUILD=$(ECO) ECO_NETLIST=$(ECO_START)/1_synth.v ECO_REGISTER=$(ECO_REGISTER) \
	  ECO_CONES=$(ECO)/cones_old.json $(YOSYS) -c eco/cones.tcl)
	@mkdir -p $(ECO)/reports
	$(call run_stage,eco_cones,python3 eco/cones.py --new $(ECO)/cones_new.json --old $(ECO)/cones_old.json \
	  --register $(ECO_REGISTER) --prefix $(ECO_PREFIX) --edits $@ --report $(ECO)/reports/eco_cones.txt \
	  --liberty '$(ECO)/lib/*.lib')

# ----------------------------------------------------------------------------
# ECO on the final database
# ----------------------------------------------------------------------------
$(ECO)/11_final.inputs: $(ECO)/cones.txt FORCE
	$(call refresh_inputs,$@,$(ECO)/cones.txt $(ECO_START)/11_final.odb eco/budget.tcl flow/ruled_wires.tcl $(SETTINGS))

$(ECO)/11_final.odb $(ECO)/11_final.def $(ECO)/11_final.v &: $(ECO)/11_final.inputs
	$(call run_stage,eco_budget,FLOW_BUILD=$(ECO) ECO_START_ODB=$(ECO_START)/11_final.odb ECO_EDITS=$(ECO)/cones.txt \
	  $(OPENROAD) eco/budget.tcl)

# ----------------------------------------------------------------------------
# GDS and views
# ----------------------------------------------------------------------------
# The flow's own rules, in a sub-make on the ECO folder. The database is
# taken as given there (-o), so that the sub-make never turns to the main
# flow's stages; the GDS is therefore removed first to be written again.
ECO_SUBMAKE := $(MAKE) --no-print-directory FLOW=$(ECO) VIEWS_TARGET="make eco-budget" -o $(ECO)/11_final.odb

$(ECO)/11_final.gds: $(ECO)/11_final.odb
	@rm -f $@
	@$(ECO_SUBMAKE) $@

$(ECO)/views.done: $(ECO)/11_final.odb | $(ECO)/lib/unpacked
	@$(ECO_SUBMAKE) views
	@touch $@

# ----------------------------------------------------------------------------
# Timing before and after
# ----------------------------------------------------------------------------
$(ECO)/start.inputs: FORCE
	$(call refresh_inputs,$@,$(ECO_START)/11_final.odb eco/extract.tcl $(SETTINGS))

$(ECO)/start.spef: $(ECO)/start.inputs
	$(call run_stage,eco_start_spef,FLOW_BUILD=$(ECO) ECO_ODB=$(ECO_START)/11_final.odb ECO_SPEF=$@ $(OPENROAD) eco/extract.tcl)

$(ECO)/timing.inputs: $(ECO)/cones.txt FORCE
	$(call refresh_inputs,$@,$(ECO)/cones.txt eco/timing.tcl $(SETTINGS) $(SDC_FILES),$(SDC_PERIODS))

$(ECO)/reports/timing_before_%.txt: $(ECO)/start.spef $(ECO)/timing.inputs | $(ECO)/lib/typical
	$(call run_stage,eco_timing_before_$*,FLOW_BUILD=$(ECO) ECO_ODB=$(ECO_START)/11_final.odb ECO_SPEF=$< \
	  ECO_EDITS=$(ECO)/cones.txt ECO_MODE=$* ECO_REPORT=$@ $(OPENROAD) eco/timing.tcl)

$(ECO)/reports/timing_after_%.txt: $(ECO)/views.done $(ECO)/timing.inputs | $(ECO)/lib/typical
	$(call run_stage,eco_timing_after_$*,FLOW_BUILD=$(ECO) ECO_ODB=$(ECO)/11_final.odb ECO_SPEF=$(ECO)/views/dmtrx_slow.spef \
	  ECO_EDITS=$(ECO)/cones.txt ECO_MODE=$* ECO_REPORT=$@ $(OPENROAD) eco/timing.tcl)

$(ECO)/reports/eco_budget.txt: $(ECO)/11_final.gds $(ECO_TIMING) eco/summary.py
	python3 eco/summary.py --reports $(ECO)/reports --modes $(VIEW_MODES) --out $@

# The project's own checks and the view checks on the ECO's database. The
# chains and the scan netlist are those of the start database, which the
# ECO leaves as they are; the reset check runs on the patched RTL.
.PHONY: eco-signoff-scripts eco-view-checks eco-signoff

eco-signoff-scripts: $(ECO)/views.done
	$(MAKE) --no-print-directory signoff-scripts CHECK_ODB=$(ECO)/11_final.odb CHECK_DIR=$(ECO)/checks \
	  CHECK_DESIGN=$(ECO_DESIGN) CHECK_DEF=$(ECO)/11_final.def \
	  CHECK_GDS=$(ECO)/11_final.gds

eco-view-checks: $(ECO)/views.done
	@$(ECO_SUBMAKE) HANDOFF=$(ECO)/handoff view-checks

# The ECO stage, its sign-off and the own checks, in one command
eco-signoff: eco-budget
	status=0; \
	signoff run signoff/dmtrx_eco.toml -j 8 $(SIGNOFF_FLAGS) | tee $(ECO)/signoff.log || status=1; \
	$(MAKE) --no-print-directory eco-signoff-scripts || status=1; \
	$(MAKE) --no-print-directory eco-view-checks || status=1; \
	exit $$status

# The routing check after the ECO route, shown failing. The ECO runs in its
# own folder on a start copy in which one new gate is walled in
# (tests/cases/eco_route_defect.tcl), and the target passes only when the
# stage stops on the routing violations left.
.PHONY: eco-route-check-demo

ECO_DEFECT := build/eco_route_defect

eco-route-check-demo:
	rm -rf $(ECO_DEFECT)
	mkdir -p $(ECO_DEFECT)/start
	cp $(ECO_START)/11_final.odb $(ECO_START)/1_synth.v $(ECO_DEFECT)/start/
	ECO_START=$(ECO_DEFECT)/start $(OPENROAD) tests/cases/eco_route_defect.tcl
	! $(MAKE) --no-print-directory eco-budget ECO=$(ECO_DEFECT)/eco ECO_START=$(ECO_DEFECT)/start > $(ECO_DEFECT)/eco.log 2>&1
	grep "DRT-0199" $(ECO_DEFECT)/eco/logs/eco_budget.log | tail -1
	grep "^violation type" $(ECO_DEFECT)/eco/reports/eco_drc.rpt | sort | uniq -c
	grep "ECO: [0-9]* routing violations left" $(ECO_DEFECT)/eco/logs/eco_budget.log

# The ECO's committed views, compared by its sign-off with the ones built
.PHONY: eco-update-views

eco-update-views: $(ECO)/views.done
	@mkdir -p eco/views
	cp $(addprefix $(ECO)/views/,$(COMMITTED_VIEWS)) eco/views/

endif
