# Fast grade tnr_fast: revision B's function at 166.7 MHz, laid out afresh in revision A's
# outline, included by the project's Makefile

TNR_FAST_BUILD ?= build/tnr_fast

# Every target of the 143 MHz grade runs for the fast grade as fast-TARGET, in its own
# build folder, on revision B's patched sources and with the fast grade's constraints,
# settings and sign-off configuration.
FAST_MAKE = $(SUBMAKE) TNR_BUILD=$(TNR_FAST_BUILD) TNR_LEVEL=tnr_fast TNR_GRADE=fast \
  SYNTH_SOURCES=$(TNR_B_SOURCES) SYNTH_INPUTS="tools/synth.tcl $(TNR_B_SOURCES)/patched" \
  LAYOUT_CONFIG=$(abspath flow/config_fast.mk) LAYOUT_SETTINGS="flow/config.mk flow/config_fast.mk" LAYOUT_CORNER_RC=1 \
  SIGNOFF_CONFIG=signoff/tnr_fast.toml EARLY_OUT=$(SIGNOFF_OUT)/tnr_fast_early \
  FUNCTION_OUT=$(SIGNOFF_OUT)/tnr_fast_function FOUR_STATE_DESIGN=$(TNR_FAST_BUILD)/design.json

$(TNR_FAST_BUILD)/design.json: design.json scripts/revision_b_design.py $(TNR_B_SOURCES)/patched
	mkdir -p $(@D)
	python3 scripts/revision_b_design.py design.json $(TNR_B_SOURCES) $@ 6.0 flow/config_fast.mk

.PHONY: fast-sources
fast-sources: $(TNR_FAST_BUILD)/design.json

fast-%: fast-sources
	$(FAST_MAKE) $*

# Checks of the fast grade that the sign-off command does not make: its LEF abstract
# against A's, and the map of its spare cells
FAST_VIEWS = $(TNR_FAST_BUILD)/views

.PHONY: compare-lef-fast
compare-lef-fast:
	$(SUBMAKE) $(VIEWS_DIR)/tnr.lef
	$(FAST_MAKE) $(FAST_VIEWS)/tnr.lef
	$(SUBMAKE) compare-lef LEF_B=$(FAST_VIEWS)/tnr.lef LEF_COMPARISON=$(FAST_VIEWS)/lef_comparison.txt LEF_ANTENNA=report

.PHONY: spare-map-fast
spare-map-fast:
	test -f $(TNR_FAST_BUILD)/final/tnr.v
	mkdir -p $(FAST_VIEWS)
	python3 scripts/spare_map.py $(TNR_FAST_BUILD)/final/tnr.v $(TNR_FAST_BUILD)/final/tnr.def $(FAST_VIEWS)/spare_map.csv

# Hand-off of the fast grade: the same views as A's, with their checks against its layout,
# the spare-cell map and the comparison of its LEF abstract with A's
.PHONY: views-fast
views-fast: gds fast-gds
	$(SUBMAKE) views-files
	$(SUBMAKE) fast-views-files
	$(SUBMAKE) spare-map-fast compare-lef-fast
	$(SUBMAKE) fast-check-views

views: views-fast
