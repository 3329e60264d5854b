# Revision C: the metal-only change on revision B's routed layout, included by the
# project's Makefile

# TNR_C_BUILD and TNR_C_SOURCES come from tools/tools.mk.

# Sources of revision C: the frozen RTL with B's patch and then C's applied
$(TNR_C_SOURCES)/patched: $(RTL_FILES) eco/revision_b.patch eco/revision_c.patch constraints/tnr.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl constraints $(@D)/
	patch -d $(@D) -p1 --no-backup-if-mismatch < eco/revision_b.patch
	patch -d $(@D) -p1 --no-backup-if-mismatch < eco/revision_c.patch
	touch $@

$(TNR_C_BUILD)/design.json: $(TNR_B_BUILD)/design.json scripts/revision_c_design.py $(TNR_C_SOURCES)/patched
	python3 scripts/revision_c_design.py $< $(TNR_B_SOURCES) $(TNR_C_SOURCES) $@

.PHONY: revision-c-sources
revision-c-sources: $(TNR_C_BUILD)/design.json

# Resets run from a random start of revision C. The seed that finds the power-up fault in
# A, B and the derivatives (random_request:42) is among C's runs.
RANDOM_START_RUNS_C = $(RANDOM_START_RUNS) random_request:42

.PHONY: random-start-c
random-start-c: $(TNR_C_BUILD)/design.json
	$(SUBMAKE) random-start RANDOM_START_DESIGN=$(TNR_C_BUILD)/design.json RANDOM_START_RUNS="$(RANDOM_START_RUNS_C)" \
	  RANDOM_START_DIR=$(TNR_C_BUILD)/random_start

# The full-size run of revision C
.PHONY: full-size-c
full-size-c: $(TNR_C_BUILD)/design.json
	$(SUBMAKE) full-size FULL_SIZE_DESIGN=$(TNR_C_BUILD)/design.json FULL_SIZE_DIR=$(TNR_C_BUILD)/full_size

# Sign-off groups of revision C that need only the sources
.PHONY: function-checks-c
function-checks-c: $(TNR_C_BUILD)/design.json
	signoff run signoff/tnr_c.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_c

# The change starts from revision B's final database, and the flow's report and GDS steps
# finish it as a variant of its own. make signoff builds B first.
# Like B's, the variant takes A's settings.
ECO_C_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/tnr/c
ECO_C_REPORTS = $(LAYOUT_WORK)/reports/ihp-sg13g2/tnr/c
ECO_C_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=c
ECO_C_FINAL = $(TNR_C_BUILD)/final

.PHONY: eco-c
eco-c: $(TNR_C_BUILD)/design.json $(TNR_C_SYNTH_NETLIST)
	test -f $(ECO_FINAL)/tnr.odb
	rm -rf $(ECO_C_RESULTS) $(ECO_C_REPORTS)
	mkdir -p $(ECO_C_RESULTS) $(ECO_C_FINAL)
	cp $(ECO_FINAL)/tnr.odb $(ECO_C_RESULTS)/5_eco_start.odb
	cp $(ECO_FINAL)/tnr.sdc $(ECO_C_RESULTS)/5_eco_start.sdc
	$(ECO_C_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/eco_revision_c.tcl) RUN_LOG_NAME_STEM=5_eco
	$(ECO_C_FLOW) do-6_report
	$(ECO_C_FLOW) do-gds
	cp $(ECO_C_RESULTS)/6_final.odb $(ECO_C_FINAL)/tnr.odb
	cp $(ECO_C_RESULTS)/6_final.def $(ECO_C_FINAL)/tnr.def
	cp $(ECO_C_RESULTS)/6_final.v $(ECO_C_FINAL)/tnr.v
	cp $(ECO_C_RESULTS)/6_1_fill.sdc $(ECO_C_FINAL)/tnr.sdc
	cp $(ECO_C_RESULTS)/6_final.spef $(ECO_C_FINAL)/tnr.spef
	rm -f $(ECO_C_FINAL)/tnr_slow.spef $(ECO_C_FINAL)/tnr_fast.spef
	$(if $(filter 1,$(LAYOUT_CORNER_RC)),cp $(ECO_C_RESULTS)/6_final_slow.spef $(ECO_C_FINAL)/tnr_slow.spef)
	$(if $(filter 1,$(LAYOUT_CORNER_RC)),cp $(ECO_C_RESULTS)/6_final_fast.spef $(ECO_C_FINAL)/tnr_fast.spef)
	cp $(ECO_C_RESULTS)/6_final.gds $(ECO_C_FINAL)/tnr.gds
	cp $(ECO_C_REPORTS)/eco_changes.txt $(ECO_C_FINAL)/eco_changes.txt
	cat $(ECO_C_FINAL)/eco_changes.txt

# Checks of revision C that the sign-off command does not make: the layers below Metal1
# against B and A, the spare cells in use, and the scan shift and four-state runs
LAYER_COMPARISON_C = $(ECO_C_FINAL)/layer_comparison.txt
SPARE_MAP_C = $(ECO_C_FINAL)/spare_map.csv

.PHONY: compare-layers-c
compare-layers-c:
	test -f $(ECO_FINAL)/tnr.gds
	test -f $(FINAL_DIR)/tnr.gds
	test -f $(ECO_C_FINAL)/tnr.gds
	@status=0; \
	{ echo "revision C against revision B"; \
	  $(PYTHON_EXE) scripts/compare_layers.py $(ECO_FINAL)/tnr.gds $(ECO_C_FINAL)/tnr.gds || status=1; \
	  echo "revision C against revision A"; \
	  $(PYTHON_EXE) scripts/compare_layers.py $(FINAL_DIR)/tnr.gds $(ECO_C_FINAL)/tnr.gds || status=1; \
	} > $(LAYER_COMPARISON_C) 2>&1; \
	cat $(LAYER_COMPARISON_C); exit $$status

.PHONY: revision-c-spares
revision-c-spares:
	python3 scripts/revision_c_spares.py $(FINAL_DIR)/tnr.v $(ECO_FINAL)/tnr.v $(ECO_C_FINAL)/tnr.v \
	  $(ECO_C_FINAL)/tnr.def $(SPARE_MAP_C)

.PHONY: scan-shift-c
scan-shift-c:
	test -f $(ECO_C_FINAL)/tnr.v
	$(SUBMAKE) scan-shift SCAN_NETLIST=$(ECO_C_FINAL)/tnr.v SCAN_DIR=$(TNR_C_BUILD)/scan_shift

.PHONY: four-state-c four-state-final-c
four-state-c: $(TNR_C_BUILD)/design.json
	$(SUBMAKE) four-state FOUR_STATE_DESIGN=$(TNR_C_BUILD)/design.json FOUR_STATE_DIR=$(TNR_C_BUILD)/four_state
four-state-final-c:
	test -f $(ECO_C_FINAL)/tnr.v
	$(SUBMAKE) four-state FOUR_STATE_NETLIST=$(ECO_C_FINAL)/tnr.v FOUR_STATE_DIR=$(ECO_C_FINAL)/four_state

# Whole sign-off run on revision C's layout
.PHONY: signoff-run-c
signoff-run-c: $(TNR_C_BUILD)/design.json
	signoff run signoff/tnr_c.toml --out $(SIGNOFF_OUT)/tnr_c

# Hand-off of revision C: the same views as B's, with their checks against C's layout, the
# spare-cell map, the layer comparisons and the comparison of C's LEF abstract with B's
ECO_C_VIEWS = $(TNR_C_BUILD)/views

.PHONY: compare-lef-c views-c
compare-lef-c:
	$(SUBMAKE) $(ECO_VIEWS)/tnr.lef TNR_BUILD=$(TNR_B_BUILD)
	$(SUBMAKE) $(ECO_C_VIEWS)/tnr.lef TNR_BUILD=$(TNR_C_BUILD)
	$(SUBMAKE) compare-lef LEF_A=$(ECO_VIEWS)/tnr.lef LEF_B=$(ECO_C_VIEWS)/tnr.lef LEF_REFERENCE="B's" \
	  LEF_COMPARISON=$(ECO_C_VIEWS)/lef_comparison.txt

views-c: eco-c
	$(SUBMAKE) compare-layers-c revision-c-spares
	$(SUBMAKE) views-files TNR_BUILD=$(TNR_C_BUILD)
	cp $(SPARE_MAP_C) $(LAYER_COMPARISON_C) $(ECO_C_VIEWS)/
	$(SUBMAKE) compare-lef-c
	$(SUBMAKE) check-views-c

.PHONY: check-views-c
check-views-c:
	$(SUBMAKE) check-views TNR_BUILD=$(TNR_C_BUILD)

views: views-c
