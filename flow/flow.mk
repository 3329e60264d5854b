# Layout of tnr on OpenROAD-flow-scripts: floorplan to GDS, its views and checks

LAYOUT_CONFIG := $(abspath flow/config.mk)
LAYOUT_SETTINGS ?= flow/config.mk
LAYOUT_WORK = $(abspath $(TNR_BUILD)/orfs)
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/tnr/base

# A layout with the corner RC setting (LAYOUT_CORNER_RC = 1, every level's, see config.mk)
# adds the tools' settings of its final extraction (FLOW_CORNER_TOOLS).
LAYOUT_CORNER_RC ?= 1

# TNR_BUILD, SYNTH_NETLIST and FLOW_TOOLS come from tools/tools.mk. The flow takes the
# netlist and constraints as its synthesis results, and its own synthesis steps are marked
# as old. A new netlist, constraint or layout script reruns the layout from the floorplan.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) $(FLOW_TOOLS) \
  $(if $(filter 1,$(LAYOUT_CORNER_RC)),$(FLOW_CORNER_TOOLS)) \
  -o $(LAYOUT_RESULTS)/1_1_yosys_canonicalize.rtlil

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Picture, report and view scripts read the layout and do not change it, and revision B's
# change works on a copy of it.
LAYOUT_SCRIPTS = $(sort $(LAYOUT_CONFIG) $(abspath flow/config.mk)) $(filter-out flow/scripts/picture.tcl flow/scripts/report_placed.tcl flow/scripts/views.tcl \
  flow/scripts/eco_revision_b.tcl,$(wildcard flow/scripts/*.tcl))

$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: constraints/tnr.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Stages and their views
FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_3_place_gp 3_4_place_resized 3_5_place_dp

$(TNR_BUILD)/floorplan/%.def: $(LAYOUT_RESULTS)/%.odb
	$(LAYOUT_FLOW) $*.odb.def
	mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/$*.odb.def $@
	cp $< $(@:.def=.odb)

$(TNR_BUILD)/place/%.def: $(LAYOUT_RESULTS)/%.odb
	$(LAYOUT_FLOW) $*.odb.def
	mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/$*.odb.def $@
	cp $< $(@:.def=.odb)

$(TNR_BUILD)/place/tnr.def: $(TNR_BUILD)/place/3_5_place_dp.def
	cp $< $@
	cp $(<:.def=.odb) $(@:.def=.odb)

$(TNR_BUILD)/place/tnr.v: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) 3_place.odb.v
	mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/3_place.odb.v $@

.PHONY: floorplan
floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) floorplan
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-views

.PHONY: floorplan-views
floorplan-views: $(foreach stage,$(FLOORPLAN_STAGES),$(TNR_BUILD)/floorplan/$(stage).def)

# Placement runs through detailed placement.
.PHONY: place
place: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-views place-views

.PHONY: place-views
place-views: $(foreach stage,$(PLACE_STAGES),$(TNR_BUILD)/place/$(stage).def) \
  $(TNR_BUILD)/place/tnr.def $(TNR_BUILD)/place/tnr.v

# Views of the placed layout
# LAYOUT_MACROS names the memories of the level, which a derivative may widen.
LAYOUT_MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(LAYOUT_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(cell).lef)
PLACED_PICTURE ?= doc/images/tnr_placed.png

.PHONY: placed-picture
placed-picture: $(TNR_BUILD)/place/tnr.def
	mkdir -p $(dir $(PLACED_PICTURE))
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" PLACED_DEF=$< PICTURE=$(PLACED_PICTURE) \
	  openroad -no_init -exit flow/scripts/picture.tcl
	# A smaller picture with a palette of 32 colours is the one committed
	convert $(PLACED_PICTURE) -resize 900x -colors 32 $(PLACED_PICTURE)

.PHONY: check-floorplan
check-floorplan: $(TNR_BUILD)/place/tnr.def
	LEF_FILES="$(LAYOUT_LEFS)" PLACED_DEF=$< LAYOUT_SETTINGS="$(LAYOUT_SETTINGS)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Slow-corner timing of the placed layout in func mode
PLACED_TIMING ?= $(TNR_BUILD)/place/timing_func.txt
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(LAYOUT_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib)

.PHONY: timing-placed
timing-placed: $(TNR_BUILD)/place/tnr.def
	LEF_FILES="$(LAYOUT_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" PLACED_DEF=$< TIMING_MODE=func \
	  SDC=constraints/tnr.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -exit flow/scripts/report_placed.tcl > $(PLACED_TIMING) 2>&1 || { tail -n 20 $(PLACED_TIMING); exit 1; }
	head -n 30 $(PLACED_TIMING)

# Worst setup slack by class of path, from the layout and parasitics of a whole sign-off run
TIMING_CLASSES_RUN ?= $(SIGNOFF_OUT)/$(TNR_LEVEL)

.PHONY: timing-classes
timing-classes:
	test -f $(TIMING_CLASSES_RUN)/layout/final.odb
	RUN_DIR=$(TIMING_CLASSES_RUN) SLOW_LIBS="$(SLOW_LIBS)" SDC=constraints/tnr.sdc \
	  openroad -no_init -exit scripts/timing_classes.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING STA-1010\|^OpenROAD\|^Features\|^This program\|^Components'

# Clock tree, routing and the final layout
# Each target runs the flow up to its stage, from the last stage whose inputs are unchanged.
.PHONY: cts
cts: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) cts

# Global routing alone, to judge a floorplan before detailed routing
.PHONY: grt
grt: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) grt

# Congestion map of the global route, drawn from its DEF
$(TNR_BUILD)/grt/tnr.def: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_FLOW) 5_1_grt.odb.def
	mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/5_1_grt.odb.def $@

CONGESTION_PICTURE ?= $(TNR_BUILD)/grt/congestion.png

.PHONY: congestion-picture
congestion-picture: $(TNR_BUILD)/grt/tnr.def
	mkdir -p $(dir $(CONGESTION_PICTURE))
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" ROUTED_DEF=$< LAYOUT_SETTINGS="$(LAYOUT_SETTINGS)" \
	  PICTURE=$(CONGESTION_PICTURE) PICTURE_WIDTH=1200 openroad -no_init -exit scripts/congestion_picture.tcl \
	  > $(TNR_BUILD)/grt/congestion.log 2>&1 || { tail -n 20 $(TNR_BUILD)/grt/congestion.log; exit 1; }
	grep -A 10 "GRT-0096" $(TNR_BUILD)/grt/congestion.log
	# A palette of 32 colours keeps the committed picture small
	convert $(CONGESTION_PICTURE) -resize 900x -colors 32 $(CONGESTION_PICTURE)

.PHONY: route
route: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) route

# Final database, DEF, netlist, parasitics and GDS, at the paths that sign-off reads. A layout
# with the corner RC setting (LAYOUT_CORNER_RC = 1) adds its final SPEF of each corner.
FINAL_DIR = $(TNR_BUILD)/final

.PHONY: final
final: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) finish
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.odb $(FINAL_DIR)/tnr.odb
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DIR)/tnr.def
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/tnr.v
	cp $(LAYOUT_RESULTS)/6_final.sdc $(FINAL_DIR)/tnr.sdc
	cp $(LAYOUT_RESULTS)/6_final.spef $(FINAL_DIR)/tnr.spef
	rm -f $(FINAL_DIR)/tnr_slow.spef $(FINAL_DIR)/tnr_fast.spef
	$(if $(filter 1,$(LAYOUT_CORNER_RC)),cp $(LAYOUT_RESULTS)/6_final_slow.spef $(FINAL_DIR)/tnr_slow.spef)
	$(if $(filter 1,$(LAYOUT_CORNER_RC)),cp $(LAYOUT_RESULTS)/6_final_fast.spef $(FINAL_DIR)/tnr_fast.spef)

# The flow merges the cells' and memories' GDS into the routed layout with KLayout.
.PHONY: gds
gds: final
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/6_final.gds
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DIR)/tnr.gds

ROUTED_PICTURE ?= doc/images/tnr_routed.png

.PHONY: routed-picture
routed-picture: final
	mkdir -p $(dir $(ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" PLACED_DEF=$(FINAL_DIR)/tnr.def PICTURE=$(ROUTED_PICTURE) PICTURE_WIDTH=900 \
	  openroad -no_init -exit flow/scripts/picture.tcl
	# A palette of 32 colours keeps the committed picture small
	convert $(ROUTED_PICTURE) -colors 32 $(ROUTED_PICTURE)
