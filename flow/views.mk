# Hand-off views of the final layout: database, DEF, GDS, netlist, SPEF, SDC, LEF abstract
# and Liberty

VIEWS_DIR = $(TNR_BUILD)/views
VIEWS_SOURCE = $(TNR_BUILD)/final
VIEWS_WORK = $(TNR_BUILD)/views_work
VIEW_CORNERS = slow typ fast

# The views are taken from the final layout and its GDS, which make gds builds.
.PHONY: views views-files
views: gds views-files
views-files: $(foreach view,odb def gds v spef sdc lef,$(VIEWS_DIR)/tnr.$(view)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tnr_$(corner).lib)

# Copies of the final layout's files
$(VIEWS_DIR)/tnr.odb $(VIEWS_DIR)/tnr.def $(VIEWS_DIR)/tnr.gds $(VIEWS_DIR)/tnr.v $(VIEWS_DIR)/tnr.spef \
  $(VIEWS_DIR)/tnr.sdc: $(VIEWS_DIR)/%: $(VIEWS_SOURCE)/%
	mkdir -p $(@D)
	cp $< $@

# Libraries by corner, standard cells first
# The memories have no view at -40 C, so the fast corner takes their view at -55 C.
VIEW_MEMORIES = $(LAYOUT_MACROS)
view_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach cell,$(VIEW_MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell)_$(2).lib)
VIEW_LIBS_slow = $(call view_libs,slow_1p08V_125C,slow_1p08V_125C)
VIEW_LIBS_typ = $(call view_libs,typ_1p20V_25C,typ_1p20V_25C)
VIEW_LIBS_fast = $(call view_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# The flow's SDC names the slow library in its set_driving_cell lines, which would also
# count the driver's delay into every arc of the model, so the model's SDC leaves them out.
$(VIEWS_WORK)/model.sdc: $(VIEWS_SOURCE)/tnr.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner is written in a session of its own, because with several corners loaded every
# model gets the slow corner's clock-to-output delays.
$(VIEWS_DIR)/tnr_%.lib: $(VIEWS_SOURCE)/tnr.odb $(VIEWS_SOURCE)/tnr.spef $(VIEWS_WORK)/model.sdc flow/scripts/views.tcl
	mkdir -p $(@D)
	VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_DB=$< VIEW_SDC=$(VIEWS_WORK)/model.sdc VIEW_SPEF=$(VIEWS_SOURCE)/tnr.spef \
	  VIEW_CORNER=$* VIEW_LIB=$@ $(ROUTER_EXE) -no_init -exit flow/scripts/views.tcl \
	  > $(VIEWS_WORK)/tnr_$*.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/tnr_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/tnr.lef: $(VIEWS_SOURCE)/tnr.odb flow/scripts/views.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEW_LIBS="$(VIEW_LIBS_typ)" VIEW_DB=$< VIEW_LEF=$@ $(ROUTER_EXE) -no_init -exit flow/scripts/views.tcl \
	  > $(VIEWS_WORK)/tnr_lef.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/tnr_lef.log; rm -f $@; exit 1; }
