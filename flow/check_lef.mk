# Check of the LEF abstract against the routed DEF and GDS, included by the project's Makefile

LEF_CHECK_LEF ?= $(VIEWS_DIR)/tnr.lef
LEF_CHECK_DEF ?= $(VIEWS_DIR)/tnr.def
LEF_CHECK_GDS ?= $(VIEWS_DIR)/tnr.gds
LEF_CHECK_REPORT ?= $(VIEWS_DIR)/lef_check.txt
LEF_CHECK_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
LEF_CHECK_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: check-lef
check-lef:
	mkdir -p $(dir $(LEF_CHECK_REPORT))
	$(PYTHON_EXE) scripts/check_lef.py --map $(LEF_CHECK_MAP) --tech $(LEF_CHECK_TECH) \
	  $(LEF_CHECK_LEF) $(LEF_CHECK_DEF) $(LEF_CHECK_GDS) $(LEF_CHECK_REPORT)

# Planted faults: copies of the abstract with one signal pin moved by a track, and with a
# strip cut out of the Metal2 obstruction over drawn Metal2. Each target passes only when
# the check fails on that copy with the expected line.
LEF_CHECK_FAULTS = $(VIEWS_WORK)/lef_check

.PHONY: check-lef-moved-pin check-lef-cut-obstruction
check-lef-moved-pin:
	rm -rf $(LEF_CHECK_FAULTS)/moved_pin
	mkdir -p $(LEF_CHECK_FAULTS)/moved_pin
	$(PYTHON_EXE) tests/cases/check_lef/move_pin.py $(LEF_CHECK_LEF) $(LEF_CHECK_FAULTS)/moved_pin/tnr.lef $(LEF_CHECK_TECH)
	$(call lef_check_fault,moved_pin,pins,the moved pin)

check-lef-cut-obstruction:
	rm -rf $(LEF_CHECK_FAULTS)/cut_obstruction
	mkdir -p $(LEF_CHECK_FAULTS)/cut_obstruction
	$(PYTHON_EXE) tests/cases/check_lef/cut_obstruction.py $(LEF_CHECK_LEF) $(LEF_CHECK_FAULTS)/cut_obstruction/tnr.lef Metal2
	$(call lef_check_fault,cut_obstruction,obstructions,the cut obstruction)

# Runs the check on a planted fault's abstract and looks for the check's FAIL line
lef_check_fault = \
	if $(SUBMAKE) check-lef LEF_CHECK_LEF=$(LEF_CHECK_FAULTS)/$(1)/tnr.lef \
	  LEF_CHECK_REPORT=$(LEF_CHECK_FAULTS)/$(1)/lef_check.txt > $(LEF_CHECK_FAULTS)/$(1)/check.log 2>&1; then \
	  cat $(LEF_CHECK_FAULTS)/$(1)/check.log; echo "LEF check fault: the check passed, so it misses $(3)"; exit 1; \
	fi; \
	awk '/^$(2): FAIL/ {found = 1; shown = 1; print; next} /^  / && shown {print; next} {shown = 0} END {exit !found}' \
	  $(LEF_CHECK_FAULTS)/$(1)/lef_check.txt || { cat $(LEF_CHECK_FAULTS)/$(1)/check.log; echo "LEF check fault: the check failed without the expected $(2) line"; exit 1; }; \
	echo "LEF check fault: $(3) found as expected"
