# Low-power derivative tnr_lp: revision B's function at 143 MHz in A's outline and pins,
# included by the project's Makefile

TNR_LP_BUILD ?= build/tnr_lp

# Sources: revision B's patched copy with the derivative's own patch applied on top.
# TNR_B_SOURCES comes from tools/tools.mk.
LP_SOURCES = $(TNR_LP_BUILD)/src

$(LP_SOURCES)/patched: $(TNR_B_SOURCES)/patched eco/low_power.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(TNR_B_SOURCES)/rtl $(TNR_B_SOURCES)/constraints $(@D)/
	patch -d $(@D) -p1 --no-backup-if-mismatch < eco/low_power.patch
	touch $@

# Every target of the 143 MHz grade runs for the derivative as lp-TARGET, in its own build
# folder, with the derivative's settings and sign-off configuration.
LP_MAKE = $(SUBMAKE) TNR_BUILD=$(TNR_LP_BUILD) TNR_LEVEL=tnr_lp TNR_GRADE=lp \
  SYNTH_SOURCES=$(LP_SOURCES) SYNTH_INPUTS="tools/synth.tcl $(LP_SOURCES)/patched" \
  LAYOUT_CONFIG=$(abspath flow/config_lp.mk) LAYOUT_SETTINGS="flow/config.mk flow/config_lp.mk" \
  SIGNOFF_CONFIG=signoff/tnr_lp.toml EARLY_OUT=$(SIGNOFF_OUT)/tnr_lp_early \
  FUNCTION_OUT=$(SIGNOFF_OUT)/tnr_lp_function FOUR_STATE_DESIGN=$(TNR_LP_BUILD)/design.json

$(TNR_LP_BUILD)/design.json: design.json scripts/revision_b_design.py $(LP_SOURCES)/patched
	mkdir -p $(@D)
	python3 scripts/revision_b_design.py design.json $(LP_SOURCES) $@ 7.0 flow/config_lp.mk

.PHONY: lp-sources
lp-sources: $(TNR_LP_BUILD)/design.json

lp-%: lp-sources
	$(LP_MAKE) $*

# Checks of the derivative that the sign-off command does not make: its LEF abstract
# against A's, and the map of its spare cells
LP_VIEWS = $(TNR_LP_BUILD)/views

.PHONY: compare-lef-lp
compare-lef-lp:
	$(SUBMAKE) $(VIEWS_DIR)/tnr.lef
	$(LP_MAKE) $(LP_VIEWS)/tnr.lef
	$(SUBMAKE) compare-lef LEF_B=$(LP_VIEWS)/tnr.lef LEF_COMPARISON=$(LP_VIEWS)/lef_comparison.txt LEF_ANTENNA=report

.PHONY: spare-map-lp
spare-map-lp:
	test -f $(TNR_LP_BUILD)/final/tnr.v
	mkdir -p $(LP_VIEWS)
	python3 scripts/spare_map.py $(TNR_LP_BUILD)/final/tnr.v $(TNR_LP_BUILD)/final/tnr.def $(LP_VIEWS)/spare_map.csv

# The held-word assertion of the address generator on a planted fault: with the fill's
# window writes moved by two columns, writes meet requested reads, and the workload run
# must report the assertion by name.
LP_FAULT_PATCH ?= tests/cases/low_power/fill_write_moved.patch
LP_FAULT_DIR = $(TNR_LP_BUILD)/write_fault

.PHONY: lp-write-fault
lp-write-fault: $(TNR_LP_BUILD)/design.json
	rm -rf $(LP_FAULT_DIR)
	mkdir -p $(LP_FAULT_DIR)
	cp -r $(LP_SOURCES)/rtl $(LP_FAULT_DIR)/
	patch -d $(LP_FAULT_DIR) -p1 < $(LP_FAULT_PATCH)
	python3 -c 'import json; d = json.load(open("$<")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | sed 's|^$(LP_SOURCES)/rtl/|$(LP_FAULT_DIR)/rtl/|' > $(LP_FAULT_DIR)/files.f
	$(SIMULATOR) sim -DFUNCTIONAL $(SIM_MODELS) -f $(LP_FAULT_DIR)/files.f -I tb --top tnr_tb --seed 1 \
	  +test=workload +revision_b > $(LP_FAULT_DIR)/workload.log 2>&1; \
	  grep -m 1 "requested_word_not_written" $(LP_FAULT_DIR)/workload.log \
	  || { echo "the planted fault did not trip requested_word_not_written"; exit 1; }

# Power of a sign-off run by group, unit and macro, from its power and activity files
POWER_RUN ?= $(SIGNOFF_OUT)/$(TNR_LEVEL)
POWER_TABLE ?= $(POWER_RUN)/power_table.rst

.PHONY: power-table
power-table:
	python3 scripts/power_table.py $(POWER_RUN) $(POWER_TABLE)
	head -n 14 $(POWER_TABLE)

# Hand-off of the derivative: the same views as A's, with their checks against its layout,
# the spare-cell map and the comparison of its LEF abstract with A's
.PHONY: views-lp
views-lp: gds lp-gds
	$(SUBMAKE) views-files
	$(SUBMAKE) lp-views-files
	$(SUBMAKE) spare-map-lp compare-lef-lp
	$(SUBMAKE) lp-check-views

views: views-lp
