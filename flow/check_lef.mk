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

# Check of the handed-over database: every cut layer at the technology LEF's resistance,
# and the same layout as the final one. The DEF is written from the database by the router
# and merged into a GDS by the flow's own GDS step, run as a variant of its own, and both
# are compared with the final DEF and GDS.
VIA_CHECK_DB ?= $(VIEWS_DIR)/tnr.odb
VIA_CHECK_REPORT ?= $(VIEWS_DIR)/via_check.txt
VIA_CHECK_WORK ?= $(VIEWS_WORK)/via_check
VIA_CHECK_VARIANT ?= via_check
VIA_CHECK_MERGE = $(LAYOUT_WORK)/results/ihp-sg13g2/tnr/$(VIA_CHECK_VARIANT)
VIA_CHECK_MERGE_LOGS = $(LAYOUT_WORK)/logs/ihp-sg13g2/tnr/$(VIA_CHECK_VARIANT)

.PHONY: check-vias
check-vias:
	rm -rf $(VIA_CHECK_WORK) $(VIA_CHECK_REPORT)
	mkdir -p $(VIA_CHECK_WORK) $(dir $(VIA_CHECK_REPORT))
	@CHECK_DB=$(VIEWS_SOURCE)/tnr.odb CHECK_LAYERS=$(VIA_CHECK_WORK)/final_layers.txt \
	  $(ROUTER_EXE) -no_init -threads 1 -exit scripts/check_vias.tcl > $(VIA_CHECK_WORK)/final.log 2>&1; \
	final_status=$$?; \
	CHECK_DB=$(VIA_CHECK_DB) CHECK_LAYERS=$(VIA_CHECK_WORK)/layers.txt CHECK_DEF=$(VIA_CHECK_WORK)/tnr.def \
	  $(ROUTER_EXE) -no_init -threads 1 -exit scripts/check_vias.tcl > $(VIA_CHECK_WORK)/database.log 2>&1; \
	database_status=$$?; \
	rm -rf $(VIA_CHECK_MERGE) $(VIA_CHECK_MERGE_LOGS); \
	mkdir -p $(VIA_CHECK_MERGE) $(VIA_CHECK_MERGE_LOGS); \
	cp $(VIA_CHECK_WORK)/tnr.def $(VIA_CHECK_MERGE)/6_final.def > $(VIA_CHECK_WORK)/merge.log 2>&1 \
	  && $(LAYOUT_FLOW) FLOW_VARIANT=$(VIA_CHECK_VARIANT) do-gds >> $(VIA_CHECK_WORK)/merge.log 2>&1 \
	  && cp $(VIA_CHECK_MERGE)/6_final.gds $(VIA_CHECK_WORK)/tnr.gds >> $(VIA_CHECK_WORK)/merge.log 2>&1; \
	merge_status=$$?; \
	python3 scripts/check_vias.py --tech $(LEF_CHECK_TECH) --database $(VIA_CHECK_DB) --final $(VIEWS_SOURCE)/tnr.odb \
	  --layers $(VIA_CHECK_WORK)/layers.txt --final-layers $(VIA_CHECK_WORK)/final_layers.txt \
	  --def $(VIA_CHECK_WORK)/tnr.def --final-def $(VIEWS_SOURCE)/tnr.def \
	  --gds $(VIA_CHECK_WORK)/tnr.gds --final-gds $(VIEWS_SOURCE)/tnr.gds \
	  --session "the router's session on $(VIEWS_SOURCE)/tnr.odb" $$final_status $(VIA_CHECK_WORK)/final.log \
	  --session "the router's session on $(VIA_CHECK_DB)" $$database_status $(VIA_CHECK_WORK)/database.log \
	  --session "the GDS merge" $$merge_status $(VIA_CHECK_WORK)/merge.log \
	  $(VIA_CHECK_REPORT)

# Planted faults: copies of the handed-over database with Via2 back at the platform's 2 ohm,
# and with one cell moved by a site. Each target passes only when the check fails on that
# copy with the expected lines.
VIA_CHECK_FAULTS = $(VIEWS_WORK)/via_check_faults

.PHONY: check-vias-platform-value check-vias-moved-cell
check-vias-platform-value:
	rm -rf $(VIA_CHECK_FAULTS)/platform_value
	mkdir -p $(VIA_CHECK_FAULTS)/platform_value
	FAULT_DB=$(VIEWS_DIR)/tnr.odb FAULT_LAYER=Via2 FAULT_OHMS=2.0 FAULT_OUT=$(VIA_CHECK_FAULTS)/platform_value/tnr.odb \
	  $(ROUTER_EXE) -no_init -threads 1 -exit tests/cases/check_vias/platform_value.tcl \
	  > $(VIA_CHECK_FAULTS)/platform_value/fault.log 2>&1 || { tail -n 5 $(VIA_CHECK_FAULTS)/platform_value/fault.log; exit 1; }
	$(call via_check_fault,platform_value,Via2 at 2 ohm,$$1 == "Via2" && $$2 == 20 && $$4 == 2 && $$5 == "FAIL" || /^vias: FAIL/,2)

check-vias-moved-cell:
	rm -rf $(VIA_CHECK_FAULTS)/moved_cell
	mkdir -p $(VIA_CHECK_FAULTS)/moved_cell
	FAULT_DB=$(VIEWS_DIR)/tnr.odb FAULT_OUT=$(VIA_CHECK_FAULTS)/moved_cell/tnr.odb \
	  $(ROUTER_EXE) -no_init -threads 1 -exit tests/cases/check_vias/move_cell.tcl \
	  > $(VIA_CHECK_FAULTS)/moved_cell/fault.log 2>&1 || { tail -n 5 $(VIA_CHECK_FAULTS)/moved_cell/fault.log; exit 1; }
	grep '^moved ' $(VIA_CHECK_FAULTS)/moved_cell/fault.log
	$(call via_check_fault,moved_cell,the moved cell,/^def: FAIL/ || /^gds: FAIL/,2)

# Runs the check on a planted fault's database and counts the expected lines of its report
via_check_fault = \
	if $(SUBMAKE) check-vias VIA_CHECK_DB=$(VIA_CHECK_FAULTS)/$(1)/tnr.odb VIA_CHECK_REPORT=$(VIA_CHECK_FAULTS)/$(1)/via_check.txt \
	  VIA_CHECK_WORK=$(VIA_CHECK_FAULTS)/$(1)/work VIA_CHECK_VARIANT=via_check_$(1) > $(VIA_CHECK_FAULTS)/$(1)/check.log 2>&1; then \
	  cat $(VIA_CHECK_FAULTS)/$(1)/check.log; echo "via check fault: the check passed, so it misses $(2)"; exit 1; \
	fi; \
	awk '$(3) {found++; print} END {exit found != $(4)}' $(VIA_CHECK_FAULTS)/$(1)/via_check.txt \
	  || { cat $(VIA_CHECK_FAULTS)/$(1)/check.log; echo "via check fault: the check failed without the expected lines"; exit 1; }; \
	echo "via check fault: $(2) found as expected"
