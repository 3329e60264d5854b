# Revision B: the metal-only change on revision A's routed layout, included by the
# project's Makefile

ECO_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/tnr/b
ECO_REPORTS = $(LAYOUT_WORK)/reports/ihp-sg13g2/tnr/b
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=b
ECO_FINAL = $(TNR_B_BUILD)/final

# Sources of revision B: the frozen RTL with the patch applied, and the constraints.
# TNR_B_SOURCES comes from tools/tools.mk.
$(TNR_B_SOURCES)/patched: $(RTL_FILES) eco/revision_b.patch constraints/tnr.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl constraints $(@D)/
	patch -d $(@D) -p1 --no-backup-if-mismatch < eco/revision_b.patch
	touch $@

$(TNR_B_BUILD)/design.json: design.json scripts/revision_b_design.py $(TNR_B_SOURCES)/patched
	python3 scripts/revision_b_design.py design.json $(TNR_B_SOURCES) $@

.PHONY: revision-b-sources
revision-b-sources: $(TNR_B_BUILD)/design.json

# The change starts from revision A's final database, and the flow's report and GDS
# steps finish it as a variant of its own.
# The variant takes A's settings, so its final extraction takes A's corner RC setting, and
# its final folder gets each corner's SPEF as A's does.
.PHONY: eco
eco: gds $(TNR_B_BUILD)/design.json $(TNR_B_SYNTH_NETLIST)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/eco_revision_b.tcl) RUN_LOG_NAME_STEM=5_eco
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/tnr.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/tnr.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/tnr.v
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_FINAL)/tnr.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/tnr.spef
	rm -f $(ECO_FINAL)/tnr_slow.spef $(ECO_FINAL)/tnr_fast.spef
	$(if $(filter 1,$(LAYOUT_CORNER_RC)),cp $(ECO_RESULTS)/6_final_slow.spef $(ECO_FINAL)/tnr_slow.spef)
	$(if $(filter 1,$(LAYOUT_CORNER_RC)),cp $(ECO_RESULTS)/6_final_fast.spef $(ECO_FINAL)/tnr_fast.spef)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/tnr.gds
	cp $(ECO_REPORTS)/eco_spares.txt $(ECO_FINAL)/eco_spares.txt
	cat $(ECO_FINAL)/eco_spares.txt

# Checks of revision B that the sign-off command does not make: the layers below Metal1
# against A, the spare cells in use, and a scan shift through its chains
LAYER_COMPARISON = $(ECO_FINAL)/layer_comparison.txt
SPARE_MAP = $(ECO_FINAL)/spare_map.csv

.PHONY: compare-layers
compare-layers:
	test -f $(FINAL_DIR)/tnr.gds
	test -f $(ECO_FINAL)/tnr.gds
	$(PYTHON_EXE) scripts/compare_layers.py $(FINAL_DIR)/tnr.gds $(ECO_FINAL)/tnr.gds > $(LAYER_COMPARISON); \
	  status=$$?; cat $(LAYER_COMPARISON); exit $$status

.PHONY: revision-b-spares
revision-b-spares:
	python3 scripts/revision_b_spares.py $(FINAL_DIR)/tnr.v $(ECO_FINAL)/tnr.v $(ECO_FINAL)/tnr.def $(SPARE_MAP)

.PHONY: scan-shift-b
scan-shift-b:
	test -f $(ECO_FINAL)/tnr.v
	$(SUBMAKE) scan-shift SCAN_NETLIST=$(ECO_FINAL)/tnr.v SCAN_DIR=$(TNR_B_BUILD)/scan_shift

# Whole sign-off run on revision B's layout
.PHONY: signoff-run-b
signoff-run-b: $(TNR_B_BUILD)/design.json
	signoff run signoff/tnr_b.toml --out $(SIGNOFF_OUT)/tnr_b

# Hand-off of revision B: the same views as A's, with their checks against B's layout, the
# spare-cell map, the layer comparison against A and the comparison of the two LEF
# abstracts
ECO_VIEWS = $(TNR_B_BUILD)/views
LEF_COMPARISON ?= $(ECO_VIEWS)/lef_comparison.txt

.PHONY: views-b
views-b: eco
	$(SUBMAKE) compare-layers revision-b-spares
	$(SUBMAKE) views-files
	$(SUBMAKE) views-files TNR_BUILD=$(TNR_B_BUILD)
	cp $(SPARE_MAP) $(LAYER_COMPARISON) $(ECO_VIEWS)/
	$(SUBMAKE) compare-lef
	$(SUBMAKE) check-views-b

.PHONY: check-views-b
check-views-b:
	$(SUBMAKE) check-views TNR_BUILD=$(TNR_B_BUILD)

# B's abstract must equal A's in outline, pins and obstructions. Only the header lines
# may differ. The fast grade's abstract is compared with A's as LEF_B with
# LEF_ANTENNA=report: its pins' antenna attributes describe its own wiring behind each
# pin and cannot equal A's, so they are counted and listed rather than compared.
LEF_A ?= $(VIEWS_DIR)/tnr.lef
LEF_B ?= $(ECO_VIEWS)/tnr.lef
LEF_ANTENNA ?= compare
LEF_REFERENCE ?= A's
LEF_IGNORED = -I '^\#' -I '^VERSION' -I '^BUSBITCHARS' -I '^DIVIDERCHAR' $(if $(filter report,$(LEF_ANTENNA)),-I 'ANTENNA')
lef_antenna = awk '/^ *PIN /{pin = $$2} /ANTENNA/{print pin, $$0}' $(1)

.PHONY: compare-lef
compare-lef:
	test -f $(LEF_A)
	test -f $(LEF_B)
	diff $(LEF_IGNORED) $(LEF_A) $(LEF_B) > $(LEF_COMPARISON); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "PASS: $(LEF_B) equals $(LEF_REFERENCE) LEF abstract in outline, pins and obstructions" >> $(LEF_COMPARISON); \
	  else echo "FAIL: $(LEF_B) differs from $(LEF_REFERENCE) LEF abstract" >> $(LEF_COMPARISON); fi; \
	  if [ "$(LEF_ANTENNA)" = report ]; then \
	    $(call lef_antenna,$(LEF_A)) > $(LEF_COMPARISON).a; $(call lef_antenna,$(LEF_B)) > $(LEF_COMPARISON).b; \
	    pins=$$(diff $(LEF_COMPARISON).a $(LEF_COMPARISON).b | awk '/^[<>]/{print $$2}' | sort -u); \
	    echo "not compared: antenna attributes differ on $$(echo "$$pins" | grep -c .) of $$(grep -c '^ *PIN ' $(LEF_B)) pins:" $$pins >> $(LEF_COMPARISON); \
	    rm -f $(LEF_COMPARISON).a $(LEF_COMPARISON).b; \
	  fi; \
	  cat $(LEF_COMPARISON); exit $$status

views: views-b

# Resets run from a random start of revision B, and its listed miss (see random-start-miss)
.PHONY: random-start-b random-start-miss-b
random-start-b: $(TNR_B_BUILD)/design.json
	$(SUBMAKE) random-start RANDOM_START_DESIGN=$(TNR_B_BUILD)/design.json RANDOM_START_DIR=$(TNR_B_BUILD)/random_start
random-start-miss-b: $(TNR_B_BUILD)/design.json
	$(SUBMAKE) random-start RANDOM_START_DESIGN=$(TNR_B_BUILD)/design.json RANDOM_START_RUNS=random_request:42 \
	  RANDOM_START_DIR=$(TNR_B_BUILD)/random_start_miss

# The full-size run of revision B
.PHONY: full-size-b
full-size-b: $(TNR_B_BUILD)/design.json
	$(SUBMAKE) full-size FULL_SIZE_DESIGN=$(TNR_B_BUILD)/design.json FULL_SIZE_DIR=$(TNR_B_BUILD)/full_size
