# Fast grade tnr_fast: revision B's function at 166.7 MHz, laid out afresh in revision A's
# outline, included by the project's Makefile

TNR_FAST_BUILD ?= build/tnr_fast

# Every target of the 143 MHz grade runs for the fast grade as fast-TARGET, in its own
# build folder, on revision B's patched sources and with the fast grade's constraints,
# settings and sign-off configuration.
FAST_MAKE = $(SUBMAKE) TNR_BUILD=$(TNR_FAST_BUILD) TNR_LEVEL=tnr_fast TNR_GRADE=fast \
  SYNTH_SOURCES=$(TNR_B_SOURCES) SYNTH_INPUTS="tools/synth.tcl $(TNR_B_SOURCES)/patched" \
  LAYOUT_CONFIG=$(abspath flow/config_fast.mk) LAYOUT_SETTINGS="flow/config.mk flow/config_fast.mk" \
  SIGNOFF_CONFIG=signoff/tnr_fast.toml EARLY_OUT=$(SIGNOFF_OUT)/tnr_fast_early \
  FUNCTION_OUT=$(SIGNOFF_OUT)/tnr_fast_function FOUR_STATE_DESIGN=$(TNR_FAST_BUILD)/design.json

$(TNR_FAST_BUILD)/design.json: design.json scripts/revision_b_design.py $(TNR_B_SOURCES)/patched
	mkdir -p $(@D)
	python3 scripts/revision_b_design.py design.json $(TNR_B_SOURCES) $@ 6.0 flow/config_fast.mk

.PHONY: fast-sources
fast-sources: $(TNR_FAST_BUILD)/design.json

fast-%: fast-sources
	$(FAST_MAKE) $*

# The read-clock lead before routing: on the database after the clock tree, with the read
# registers' later clock, each window bank's and prefetch macro's read clock must arrive at
# least FAST_READ_LEAD_MIN ns before the earliest of its read registers at the slow corner,
# with wires estimated from the placement and the platform's RC. On route 4 a read's sign-off
# slack was its lead here less about 0.04 ns (0.281 and 0.241 ns at u_bank01_lo), so
# 0.30 ns keeps the reads near the grade's aim of 0.25 ns. The histogram, a single-port
# macro with 0.5 ns to spare, is left to the sign-off's timing.
FAST_READ_LEAD_MIN ?= 0.30
FAST_READ_LEAD_DB ?= $(TNR_FAST_BUILD)/orfs/results/ihp-sg13g2/tnr/base/4_cts.odb
FAST_READ_LEAD_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(LAYOUT_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib)

.PHONY: fast-read-lead
fast-read-lead:
	test -f $(FAST_READ_LEAD_DB)
	TNR_GRADE=fast DB=$(FAST_READ_LEAD_DB) CORNER=slow_1p08V_125C SDC=constraints/tnr.sdc LEAD_MIN=$(FAST_READ_LEAD_MIN) \
	  MACRO_PATTERN="RM_IHPSG13_2P_256*" MACRO_COUNT=11 LIBS="$(FAST_READ_LEAD_LIBS)" \
	  $(ROUTER_EXE) -no_init -exit scripts/read_lead.tcl > $(TNR_FAST_BUILD)/read_lead.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|^This program\|^Components' $(TNR_FAST_BUILD)/read_lead.log; \
	  [ $$status -eq 0 ] && grep -q '^READ LEAD PASS' $(TNR_FAST_BUILD)/read_lead.log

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
