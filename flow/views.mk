# Hand-off views of the final layout: database, DEF, GDS, netlist, SDC, LEF abstract,
# parasitics by RC corner and Liberty by mode and corner, with the checks of the models, the
# abstract and the database against the layout

VIEWS_DIR = $(TNR_BUILD)/views
VIEWS_SOURCE = $(TNR_BUILD)/final
VIEWS_WORK = $(TNR_BUILD)/views_work
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

# The views are taken from the final layout and its GDS, which make gds builds.
.PHONY: views views-files check-views
views: gds views-files check-views
views-files: $(foreach view,odb def gds v sdc lef,$(VIEWS_DIR)/tnr.$(view)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tnr_$(corner).spef) \
  $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/tnr_$(model).lib)
check-views: views-files
	@status=0; \
	$(SUBMAKE) check-liberty || status=1; \
	$(SUBMAKE) check-lef || status=1; \
	$(SUBMAKE) check-vias || status=1; \
	exit $$status

# Copies of the final layout's files
# The DEF and GDS stay the files that the sign-off checked. check-vias writes both afresh
# from the handed-over database and compares them with these.
$(VIEWS_DIR)/tnr.def $(VIEWS_DIR)/tnr.gds $(VIEWS_DIR)/tnr.v $(VIEWS_DIR)/tnr.sdc: $(VIEWS_DIR)/%: $(VIEWS_SOURCE)/%
	mkdir -p $(@D)
	cp $< $@

# Final database with the technology LEF's via resistance on every cut layer
VIEW_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

$(VIEWS_DIR)/tnr.odb: $(VIEWS_SOURCE)/tnr.odb $(VIEW_TECH_LEF) flow/scripts/views.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEW_LIBS="" VIEW_DB=$< VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_HANDOFF_DB=$@.part \
	  $(ROUTER_EXE) -no_init -threads 1 -exit flow/scripts/views.tcl > $(VIEWS_WORK)/tnr_odb.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/tnr_odb.log; rm -f $@.part; exit 1; }
	test "$$(grep -c '^via resistance' $(VIEWS_WORK)/tnr_odb.log)" = 7
	mv $@.part $@

# Parasitics by RC corner
# The flow's extraction rules are nominal. The kit's maximum and minimum rules give 11.5%
# more and less resistance and capacitance than its nominal ones on this layout, so each
# corner's file is the nominal one with its units scaled by that factor.
VIEW_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEW_RC_slow = 1.115
VIEW_RC_typ = 1
VIEW_RC_fast = 0.885

$(VIEWS_WORK)/tnr_nominal.spef: $(VIEWS_DIR)/tnr.odb flow/scripts/views.tcl
	mkdir -p $(@D)
	VIEW_LIBS="" VIEW_DB=$< VIEW_RULES=$(VIEW_RULES) VIEW_EXTRACTION=$@.part \
	  $(ROUTER_EXE) -no_init -threads 1 -exit flow/scripts/views.tcl > $(VIEWS_WORK)/extraction.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/extraction.log; rm -f $@.part; exit 1; }
	test "$$(grep -c '^via resistance' $(VIEWS_WORK)/extraction.log)" = 7
	mv $@.part $@

$(VIEWS_DIR)/tnr_%.spef: $(VIEWS_WORK)/tnr_nominal.spef
	mkdir -p $(@D)
	test "$$(grep -c -x -e '\*C_UNIT 1 PF' -e '\*R_UNIT 1 OHM' $<)" = 2
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_RC_$*) PF/' -e 's/^\*R_UNIT 1 OHM$$/*R_UNIT $(VIEW_RC_$*) OHM/' $< > $@.part
	mv $@.part $@

# Libraries by corner, standard cells first
# The memories have no view at -40 C, so the fast corner takes their view at -55 C.
VIEW_MEMORIES = $(LAYOUT_MACROS)
view_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach cell,$(VIEW_MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell)_$(2).lib)
VIEW_LIBS_slow = $(call view_libs,slow_1p08V_125C,slow_1p08V_125C)
VIEW_LIBS_typ = $(call view_libs,typ_1p20V_25C,typ_1p20V_25C)
VIEW_LIBS_fast = $(call view_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# The constraints name the slow library in their set_driving_cell lines, which would also
# count the driver's delay into every arc of the model, so the model's copy leaves them out.
$(VIEWS_WORK)/model.sdc: constraints/tnr.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Models by mode and corner
# Each is written in a session of its own, because with several corners loaded every
# model gets the slow corner's clock-to-output delays.
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_WORK)/tnr_%.lib: $(VIEWS_SOURCE)/tnr.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tnr_$(corner).spef) \
  $(VIEWS_WORK)/model.sdc flow/scripts/views.tcl
	mkdir -p $(@D)
	TNR_GRADE=$(TNR_GRADE) VIEW_LIBS="$(VIEW_LIBS_$(call view_corner,$*))" VIEW_DB=$< VIEW_SDC=$(VIEWS_WORK)/model.sdc \
	  VIEW_SPEF=$(VIEWS_DIR)/tnr_$(call view_corner,$*).spef VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  VIEW_LIB=$@ $(ROUTER_EXE) -no_init -threads 1 -exit flow/scripts/views.tcl \
	  > $(VIEWS_WORK)/tnr_$*.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/tnr_$*.log; rm -f $@; exit 1; }

# Each input's effective capacitance for the kit's strongest buffer, the low end of its
# capacitance range in the models
VIEW_DRIVER = sg13g2_buf_16
VIEW_DRIVE_LOADS = 0 0.005 0.01 0.02 0.04 0.06 0.08 0.12 0.16 0.24 0.32 0.48

$(VIEWS_WORK)/drives_%.txt: $(VIEWS_SOURCE)/tnr.odb $(VIEWS_DIR)/tnr_%.spef flow/scripts/views.tcl
	mkdir -p $(@D)
	VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_DB=$< VIEW_SPEF=$(VIEWS_DIR)/tnr_$*.spef VIEW_DRIVER=$(VIEW_DRIVER) \
	  VIEW_DRIVE_LOADS="$(VIEW_DRIVE_LOADS)" VIEW_DRIVES=$@.part $(ROUTER_EXE) -no_init -threads 1 -exit flow/scripts/views.tcl \
	  > $(VIEWS_WORK)/drives_$*.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/drives_$*.log; rm -f $@.part; exit 1; }
	mv $@.part $@

.PRECIOUS: $(VIEWS_WORK)/tnr_%.lib $(VIEWS_WORK)/drives_%.txt

$(VIEWS_DIR)/tnr_%.lib: $(VIEWS_WORK)/tnr_%.lib $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/drives_$(corner).txt) \
  scripts/model_ranges.py
	python3 scripts/model_ranges.py $< $(VIEWS_WORK)/drives_$(call view_corner,$*).txt $@.part
	mv $@.part $@

$(VIEWS_DIR)/tnr.lef: $(VIEWS_SOURCE)/tnr.odb flow/scripts/views.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEW_LIBS="$(VIEW_LIBS_typ)" VIEW_DB=$< VIEW_LEF=$@ $(ROUTER_EXE) -no_init -exit flow/scripts/views.tcl \
	  > $(VIEWS_WORK)/tnr_lef.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/tnr_lef.log; rm -f $@; exit 1; }

# Models against the flat layout
# Each port's worst setup and hold slack in the chip-side constraints, once around the
# flat netlist with the corner's parasitics and once around the model. The model may be
# optimistic by LIBERTY_TOLERANCE at most, which the integration notes derive.
LIBERTY_TOLERANCE = 0.010
LIBERTY_CHECK_DIR = $(VIEWS_WORK)/liberty_check
LIBERTY_CHECK = $(VIEWS_DIR)/liberty_check.txt
LIBERTY_MODELS ?= $(VIEWS_DIR)
# Clocks and the test inputs under case analysis have no arc, and the resets no removal.
LIBERTY_UNTIMED = clk cfg_clk scan_en test_mode rst_n:min cfg_rst_n:min

.PHONY: check-liberty
check-liberty: $(foreach model,$(VIEW_MODELS),$(LIBERTY_MODELS)/tnr_$(model).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tnr_$(corner).spef)
	mkdir -p $(LIBERTY_CHECK_DIR)
	rm -f $(LIBERTY_CHECK) $(LIBERTY_CHECK).details.table $(LIBERTY_CHECK).details
	python3 scripts/model_wrapper.py $(VIEWS_SOURCE)/tnr.v $(LIBERTY_CHECK_DIR)/chip.v
	@status=0; \
	for model in $(VIEW_MODELS); do \
	  mode=$${model%_*}; corner=$${model#*_}; \
	  case $$corner in slow) libs="$(VIEW_LIBS_slow)";; typ) libs="$(VIEW_LIBS_typ)";; fast) libs="$(VIEW_LIBS_fast)";; esac; \
	  rm -f $(LIBERTY_CHECK_DIR)/flat_$$model.txt $(LIBERTY_CHECK_DIR)/model_$$model.txt; \
	  TNR_GRADE=$(TNR_GRADE) CHECK_SIDE=flat CHECK_LIBS="$$libs" CHECK_DB=$(VIEWS_SOURCE)/tnr.odb \
	    CHECK_SPEF=$(VIEWS_DIR)/tnr_$$corner.spef CHECK_MODE=$$mode CHECK_ARRIVALS=$(LIBERTY_CHECK_DIR)/arrivals_$$model.txt \
	    CHECK_OUT=$(LIBERTY_CHECK_DIR)/flat_$$model.txt $(ROUTER_EXE) -no_init -threads 1 -exit scripts/check_liberty.tcl \
	    > $(LIBERTY_CHECK_DIR)/flat_$$model.log 2>&1 || { tail -n 5 $(LIBERTY_CHECK_DIR)/flat_$$model.log; status=1; continue; }; \
	  TNR_GRADE=$(TNR_GRADE) CHECK_SIDE=model CHECK_LIBS="$$libs" CHECK_MODEL=$(LIBERTY_MODELS)/tnr_$$model.lib \
	    CHECK_WRAPPER=$(LIBERTY_CHECK_DIR)/chip.v CHECK_MODE=$$mode CHECK_ARRIVALS=$(LIBERTY_CHECK_DIR)/arrivals_$$model.txt \
	    CHECK_OUT=$(LIBERTY_CHECK_DIR)/model_$$model.txt $(ROUTER_EXE) -no_init -threads 1 -exit scripts/check_liberty.tcl \
	    > $(LIBERTY_CHECK_DIR)/model_$$model.log 2>&1 || { tail -n 5 $(LIBERTY_CHECK_DIR)/model_$$model.log; status=1; continue; }; \
	  python3 scripts/compare_liberty.py $(LIBERTY_CHECK_DIR)/flat_$$model.txt $(LIBERTY_CHECK_DIR)/model_$$model.txt \
	    $(LIBERTY_TOLERANCE) "$(notdir $(TNR_BUILD)) $$mode $$corner" $(LIBERTY_CHECK).details \
	    $(LIBERTY_MODELS)/tnr_$$model.lib "$(LIBERTY_UNTIMED)" > /dev/null || status=1; \
	done; \
	{ printf 'Model against flat, positive where the model is optimistic; tolerance %s ns\n' $(LIBERTY_TOLERANCE); \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' level mode corner checks "worst optimistic" "worst pessimistic" \
	    "pessimistic beyond tolerance" verdict; \
	  cat $(LIBERTY_CHECK).details.table 2>/dev/null; echo; cat $(LIBERTY_CHECK).details 2>/dev/null; } > $(LIBERTY_CHECK); \
	test "$$(grep -c . $(LIBERTY_CHECK).details.table 2>/dev/null)" = "$(words $(VIEW_MODELS))" || status=1; \
	column -t -s "$$(printf '\t')" $(LIBERTY_CHECK).details.table 2>/dev/null; \
	grep FAIL $(LIBERTY_CHECK).details 2>/dev/null | head -n 20; \
	if [ $$status -eq 0 ]; then echo "check-liberty: PASS" | tee -a $(LIBERTY_CHECK); \
	else echo "check-liberty: FAIL" | tee -a $(LIBERTY_CHECK); fi; \
	exit $$status

# Planted faults of the model check: the slow functional model without one hold arc, and
# with one setup arc lowered by five times the tolerance. Each target passes only when the
# check fails on its fault.
LIBERTY_FAULT_PIN = vid_in_valid
LIBERTY_FAULT_DIR = $(VIEWS_WORK)/liberty_fault

define liberty_fault
	rm -rf $(LIBERTY_FAULT_DIR)/$(1)
	mkdir -p $(LIBERTY_FAULT_DIR)/$(1)
	cp $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/tnr_$(model).lib) $(LIBERTY_FAULT_DIR)/$(1)/
	python3 tests/cases/check_liberty/$(1).py $(VIEWS_DIR)/tnr_func_slow.lib $(LIBERTY_FAULT_DIR)/$(1)/tnr_func_slow.lib \
	  $(LIBERTY_FAULT_PIN) $(2)
	if $(SUBMAKE) check-liberty LIBERTY_MODELS=$(LIBERTY_FAULT_DIR)/$(1) LIBERTY_CHECK_DIR=$(LIBERTY_FAULT_DIR)/$(1)/work \
	  LIBERTY_CHECK=$(LIBERTY_FAULT_DIR)/$(1)/liberty_check.txt > $(LIBERTY_FAULT_DIR)/$(1)/check.log 2>&1; then \
	  echo "model fault $(1): the check passed"; exit 1; fi
	grep "FAIL $(LIBERTY_FAULT_PIN) $(3)" $(LIBERTY_FAULT_DIR)/$(1)/liberty_check.txt \
	  || { echo "model fault $(1): the check failed without the expected line"; tail -n 5 $(LIBERTY_FAULT_DIR)/$(1)/liberty_check.txt; exit 1; }
	echo "model fault $(1): found as expected"
endef

.PHONY: check-liberty-removed-arc check-liberty-optimistic-arc
check-liberty-removed-arc: views-files
	$(call liberty_fault,remove_arc,,min: no arc in the model)
check-liberty-optimistic-arc: views-files
	$(call liberty_fault,optimistic_arc,$$(python3 -c 'print(5 * $(LIBERTY_TOLERANCE))'),max: optimistic by)
