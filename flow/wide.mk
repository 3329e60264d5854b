# Wide-search derivative tnr_wide: revision B's function with a horizontal vector range of
# +-52 pixels, from a 128-pixel window in 512-word macros, at 143 MHz, included by the
# project's Makefile

TNR_WIDE_BUILD ?= build/tnr_wide

# Sources: revision B's patched sources, made afresh in the derivative's own folder, with
# the derivative's patch applied on top
WIDE_SOURCES = $(TNR_WIDE_BUILD)/src
WIDE_PATCH ?= eco/wide_search.patch

$(WIDE_SOURCES)/patched: $(RTL_FILES) constraints/tnr.sdc eco/revision_b.patch $(WIDE_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl constraints $(@D)/
	patch -d $(@D) -p1 --no-backup-if-mismatch < eco/revision_b.patch
	patch -d $(@D) -p1 --no-backup-if-mismatch < $(WIDE_PATCH)
	touch $@

# Window banks of 512 words, beside the 143 MHz grade's memories
WIDE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# Every target of the 143 MHz grade runs for the derivative as wide-TARGET, in its own
# build folder, with the derivative's settings and sign-off configuration.
WIDE_MAKE = $(SUBMAKE) TNR_BUILD=$(TNR_WIDE_BUILD) TNR_LEVEL=tnr_wide TNR_GRADE=wide \
  SYNTH_SOURCES=$(WIDE_SOURCES) SYNTH_INPUTS="tools/synth.tcl $(WIDE_SOURCES)/patched" \
  LAYOUT_CONFIG=$(abspath flow/config_wide.mk) LAYOUT_SETTINGS="flow/config.mk flow/config_wide.mk" \
  LAYOUT_MACROS="$(WIDE_MACROS)" \
  SIGNOFF_CONFIG=signoff/tnr_wide.toml EARLY_OUT=$(SIGNOFF_OUT)/tnr_wide_early \
  FUNCTION_OUT=$(SIGNOFF_OUT)/tnr_wide_function FOUR_STATE_DESIGN=$(TNR_WIDE_BUILD)/design.json

$(TNR_WIDE_BUILD)/design.json: design.json scripts/wide_design.py $(WIDE_SOURCES)/patched
	mkdir -p $(@D)
	python3 scripts/wide_design.py design.json $(WIDE_SOURCES) $@ flow/config_wide.mk

.PHONY: wide-sources
wide-sources: $(TNR_WIDE_BUILD)/design.json

wide-%: wide-sources
	$(WIDE_MAKE) $*

# Read path of the window macros: each macro's read clock against its read-data registers,
# with the slack of the read, of the macro's inputs and of the registers' next stage, and
# hold, at the slow and fast corners on a sign-off run's layout and parasitics
READ_CLOCK_RUN ?= $(SIGNOFF_OUT)/tnr_wide
READ_CLOCK_REPORT ?= $(READ_CLOCK_RUN)/read_clock.txt
read_clock_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach cell,$(WIDE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell)_$(2).lib)

.PHONY: wide-read-clock
wide-read-clock:
	test -f $(READ_CLOCK_RUN)/layout/final.odb
	rm -f $(READ_CLOCK_REPORT)
	for corner in slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C; do \
	  cells=$${corner%%:*}; memories=$${corner##*:}; \
	  RUN_DIR=$(READ_CLOCK_RUN) CORNER=$$cells SDC=constraints/tnr.sdc \
	    LIBS="$(call read_clock_libs,$$cells,$$memories)" \
	    openroad -no_init -exit scripts/read_clock.tcl > $(READ_CLOCK_REPORT).$$cells 2>&1 \
	    || { tail -n 20 $(READ_CLOCK_REPORT).$$cells; exit 1; }; \
	  grep -v '^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|^This program\|^Components' $(READ_CLOCK_REPORT).$$cells >> $(READ_CLOCK_REPORT); \
	  rm $(READ_CLOCK_REPORT).$$cells; \
	done
	cat $(READ_CLOCK_REPORT)

# The read-clock lead before routing: on the database after the clock tree, each window
# macro's read clock must arrive at least READ_LEAD_MIN ns before the earliest of its
# read-data registers at the slow corner, with wires estimated from the placement.
READ_LEAD_DB ?= $(TNR_WIDE_BUILD)/orfs/results/ihp-sg13g2/tnr/base/4_cts.odb
READ_LEAD_MIN ?= 0.65

.PHONY: wide-read-lead
wide-read-lead:
	test -f $(READ_LEAD_DB)
	DB=$(READ_LEAD_DB) CORNER=slow_1p08V_125C SDC=constraints/tnr.sdc LEAD_MIN=$(READ_LEAD_MIN) \
	  MACRO_PATTERN="RM_IHPSG13_2P_512*" MACRO_COUNT=8 \
	  LIBS="$(call read_clock_libs,slow_1p08V_125C,slow_1p08V_125C)" \
	  $(ROUTER_EXE) -no_init -exit scripts/read_lead.tcl > $(TNR_WIDE_BUILD)/read_lead.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|^This program\|^Components' $(TNR_WIDE_BUILD)/read_lead.log; \
	  [ $$status -eq 0 ] && grep -q '^READ LEAD PASS' $(TNR_WIDE_BUILD)/read_lead.log

# Map of the derivative's spare cells
WIDE_VIEWS = $(TNR_WIDE_BUILD)/views

.PHONY: spare-map-wide
spare-map-wide:
	test -f $(TNR_WIDE_BUILD)/final/tnr.v
	mkdir -p $(WIDE_VIEWS)
	python3 scripts/spare_map.py $(TNR_WIDE_BUILD)/final/tnr.v $(TNR_WIDE_BUILD)/final/tnr.def $(WIDE_VIEWS)/spare_map.csv

# Hand-off of the derivative: the same views as A's, with their checks against its layout,
# the spare-cell map. Its outline is its own, so there is no comparison of
# its LEF abstract with A's.
.PHONY: views-wide
views-wide: wide-gds
	$(SUBMAKE) wide-views-files
	$(SUBMAKE) spare-map-wide
	$(SUBMAKE) wide-check-views

views: views-wide

# The columns rule of the address generator on a planted fault: with revision B's issue
# rule, a position can read columns that the fill has not yet written, and the workload run
# must report the assertion by name.
WIDE_FAULT_PATCH ?= tests/cases/wide_search/reach_of_b.patch
WIDE_FAULT_DIR = $(TNR_WIDE_BUILD)/reach_fault

.PHONY: wide-reach-fault
wide-reach-fault: $(TNR_WIDE_BUILD)/design.json
	rm -rf $(WIDE_FAULT_DIR)
	mkdir -p $(WIDE_FAULT_DIR)
	cp -r $(WIDE_SOURCES)/rtl $(WIDE_FAULT_DIR)/
	patch -d $(WIDE_FAULT_DIR) -p1 < $(WIDE_FAULT_PATCH)
	python3 -c 'import json; d = json.load(open("$<")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | sed 's|^$(WIDE_SOURCES)/rtl/|$(WIDE_FAULT_DIR)/rtl/|' > $(WIDE_FAULT_DIR)/files.f
	$(SIMULATOR) sim -DFUNCTIONAL $(SIM_MODELS) -f $(WIDE_FAULT_DIR)/files.f -I tb --top tnr_tb --seed 1 \
	  +test=workload +revision_b +wide_search > $(WIDE_FAULT_DIR)/workload.log 2>&1; \
	  grep -m 1 "window_columns_written" $(WIDE_FAULT_DIR)/workload.log \
	  || { echo "the planted fault did not trip window_columns_written"; exit 1; }
