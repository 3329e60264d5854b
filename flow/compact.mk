# Compact derivative tnr_compact: revision B's function at 143 MHz in a smaller outline,
# included by the project's Makefile

TNR_COMPACT_BUILD ?= build/tnr_compact

# Every target of the 143 MHz grade runs for the derivative as compact-TARGET, in its own
# build folder, on revision B's patched sources and with the derivative's settings and
# sign-off configuration.
COMPACT_MAKE = $(SUBMAKE) TNR_BUILD=$(TNR_COMPACT_BUILD) TNR_LEVEL=tnr_compact TNR_GRADE=compact \
  SYNTH_SOURCES=$(TNR_B_SOURCES) SYNTH_INPUTS="tools/synth.tcl $(TNR_B_SOURCES)/patched" \
  LAYOUT_CONFIG=$(abspath flow/config_compact.mk) LAYOUT_SETTINGS="flow/config.mk flow/config_compact.mk" \
  SIGNOFF_CONFIG=signoff/tnr_compact.toml EARLY_OUT=$(SIGNOFF_OUT)/tnr_compact_early \
  FUNCTION_OUT=$(SIGNOFF_OUT)/tnr_compact_function FOUR_STATE_DESIGN=$(TNR_COMPACT_BUILD)/design.json

$(TNR_COMPACT_BUILD)/design.json: design.json scripts/revision_b_design.py $(TNR_B_SOURCES)/patched
	mkdir -p $(@D)
	python3 scripts/revision_b_design.py design.json $(TNR_B_SOURCES) $@ 7.0 flow/config_compact.mk

.PHONY: compact-sources
compact-sources: $(TNR_COMPACT_BUILD)/design.json

compact-%: compact-sources
	$(COMPACT_MAKE) $*

# Map of the derivative's spare cells
COMPACT_VIEWS = $(TNR_COMPACT_BUILD)/views

.PHONY: spare-map-compact
spare-map-compact:
	test -f $(TNR_COMPACT_BUILD)/final/tnr.v
	mkdir -p $(COMPACT_VIEWS)
	python3 scripts/spare_map.py $(TNR_COMPACT_BUILD)/final/tnr.v $(TNR_COMPACT_BUILD)/final/tnr.def $(COMPACT_VIEWS)/spare_map.csv

# Hand-off of the derivative: the same views as A's, with their checks against its layout,
# and the spare-cell map
.PHONY: views-compact
views-compact: compact-gds
	$(SUBMAKE) compact-views-files
	$(SUBMAKE) spare-map-compact
	$(SUBMAKE) compact-check-views

views: views-compact
