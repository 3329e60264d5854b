# Timing of the final layouts against the sign-off's, by source of parasitics

# Build folders of the levels, their sign-off runs and the record
CORRELATION_ROOT ?= build
CORRELATION_RUNS ?= $(SIGNOFF_OUT)
CORRELATION_RUN ?= $(CORRELATION_RUNS)/$(TNR_LEVEL)
CORRELATION_RECORD ?= runs/signoff.csv
CORRELATION_DIR ?= $(TNR_BUILD)/correlation
CORRELATION_SUMMARY ?= $(CORRELATION_ROOT)/correlation/summary.txt

# A difference beyond the limit is listed in the report, and fails nothing.
CORRELATION_LIMIT ?= 0.020
CORRELATION_JOBS ?= 4
CORRELATION_TIMEOUT ?= 600

# Levels, with the grade of each and the memories that it reads
CORRELATION_LEVELS ?= tnr tnr_b tnr_c tnr_fast tnr_compact tnr_lp tnr_wide
correlation_grade = $(patsubst tnr_%,%,$(filter tnr_fast tnr_compact tnr_lp tnr_wide,$(1)))
correlation_macros = $(if $(filter tnr_wide,$(1)),$(WIDE_MACROS),$(LAYOUT_MACROS))

# Sessions of the router, one for each source of parasitics, corner and mode
CORRELATION_CORNER_slow = slow_1p08V_125C
CORRELATION_CORNER_fast = fast_1p32V_m40C
CORRELATION_SESSIONS = $(foreach source,flow views signoff,$(foreach corner,slow fast,$(foreach mode,func shift,$(source)_$(corner)_$(mode))))
correlation_part = $(word $(2),$(subst _, ,$(1)))
# A layout with the corner RC setting has a final SPEF for each corner, which its flow timed
# with, and the others one nominal file. Where either corner's file is there, both are read.
correlation_flow_corners = $(wildcard $(TNR_BUILD)/final/tnr_slow.spef $(TNR_BUILD)/final/tnr_fast.spef)
correlation_spef_flow = $(if $(correlation_flow_corners),$(TNR_BUILD)/final/tnr_$(1).spef,$(TNR_BUILD)/final/tnr.spef)
correlation_spef_views = $(VIEWS_DIR)/tnr_$(1).spef
correlation_spef_signoff = $(CORRELATION_RUN)/parasitics/$(CORRELATION_CORNER_$(1)).spef
correlation_spef = $(call correlation_spef_$(call correlation_part,$(1),1),$(call correlation_part,$(1),2))

CORRELATION_VIEWS = $(foreach corner,slow fast,$(call correlation_spef_views,$(corner)))
CORRELATION_INPUTS = $(TNR_BUILD)/final/tnr.odb $(foreach corner,slow fast,$(call correlation_spef_flow,$(corner))) $(CORRELATION_RECORD) $(CORRELATION_RUN)/report.json \
  $(foreach corner,slow fast,$(call correlation_spef_signoff,$(corner)) \
    $(foreach mode,func shift,$(CORRELATION_RUN)/timing/$(mode)/$(CORRELATION_CORNER_$(corner))/sta.tsv))

.PHONY: correlation-sessions
correlation-sessions: $(addprefix correlation-session-,$(CORRELATION_SESSIONS))

correlation-session-%:
	@TNR_GRADE=$(TNR_GRADE) CORRELATION_LIBS="$(VIEW_LIBS_$(call correlation_part,$*,2))" \
	  CORRELATION_DB=$(TNR_BUILD)/final/tnr.odb CORRELATION_SPEF=$(call correlation_spef,$*) \
	  CORRELATION_MODE=$(call correlation_part,$*,3) CORRELATION_OUT=$(CORRELATION_DIR)/sessions/$*.tsv \
	  timeout $(CORRELATION_TIMEOUT) $(ROUTER_EXE) -no_init -threads 1 -exit scripts/correlation.tcl \
	  > $(CORRELATION_DIR)/sessions/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "correlation $(TNR_LEVEL): FAIL session $* did not finish in $(CORRELATION_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  tail -n 5 $(CORRELATION_DIR)/sessions/$*.log; \
	  echo "correlation $(TNR_LEVEL): FAIL session $* ended with status $$status"; exit 1; \
	fi; \
	echo "correlation $(TNR_LEVEL): session $* with $(call correlation_spef,$*)"

# One level, from TNR_BUILD, TNR_LEVEL and TNR_GRADE, against the sign-off run CORRELATION_RUN.
# The views' corner SPEFs are made by their own rules when they are missing, and never
# otherwise, so that the measurement reads the views as they were handed over.
.PHONY: correlation-level
correlation-level: $(filter-out $(wildcard $(CORRELATION_VIEWS)),$(CORRELATION_VIEWS))
	@for file in $(CORRELATION_INPUTS); do \
	  [ -f $$file ] || { echo "correlation $(TNR_LEVEL): FAIL missing $$file"; exit 1; }; \
	done
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)/sessions
	@status=0; \
	$(SUBMAKE) -k -j $(CORRELATION_JOBS) correlation-sessions || status=1; \
	python3 scripts/correlation.py level $(TNR_LEVEL) "$(TNR_GRADE)" $(CORRELATION_RECORD) $(CORRELATION_RUN) \
	  $(CORRELATION_DIR)/sessions $(CORRELATION_LIMIT) $(CORRELATION_DIR) || status=1; \
	exit $$status

# Every level, then one table of all
CORRELATION_LOGS = $(dir $(CORRELATION_SUMMARY))

.PHONY: correlation
correlation:
	mkdir -p $(CORRELATION_LOGS)
	rm -f $(CORRELATION_SUMMARY)
	@status=0; \
	begin=$$(date +%s); \
	$(foreach level,$(CORRELATION_LEVELS), \
	  start=$$(date +%s); \
	  $(SUBMAKE) correlation-level TNR_BUILD=$(CORRELATION_ROOT)/$(level) TNR_LEVEL=$(level) \
	    TNR_GRADE=$(call correlation_grade,$(level)) LAYOUT_MACROS="$(call correlation_macros,$(level))" \
	    CORRELATION_RUN=$(CORRELATION_RUNS)/$(level) CORRELATION_DIR=$(CORRELATION_ROOT)/$(level)/correlation \
	    > $(CORRELATION_LOGS)$(level).log 2>&1 || status=1; \
	  grep "FAIL\|^correlation $(level): [a-z]*$$" $(CORRELATION_LOGS)$(level).log; \
	  echo "correlation $(level): $$(( $$(date +%s) - start )) s, log $(CORRELATION_LOGS)$(level).log";) \
	python3 scripts/correlation.py summary $(CORRELATION_SUMMARY) \
	  $(foreach level,$(CORRELATION_LEVELS),$(CORRELATION_ROOT)/$(level)/correlation) || status=1; \
	echo "correlation: $(words $(CORRELATION_LEVELS)) levels in $$(( $$(date +%s) - begin )) s"; \
	exit $$status

# Planted faults: the sign-off run with its func slow sta.tsv cut in half, and a record without
# the level's setup slack. Each target passes only when the correlation fails with the
# expected line.
CORRELATION_FAULTS = $(TNR_BUILD)/correlation_faults
correlation_comma := ,

define correlation_fault
	@if $(SUBMAKE) correlation-level $(2) CORRELATION_DIR=$(CORRELATION_FAULTS)/$(1)/work \
	  > $(CORRELATION_FAULTS)/$(1)/correlation.log 2>&1; then \
	  echo "correlation fault $(1): the correlation passed"; exit 1; \
	fi; \
	grep -F "correlation $(TNR_LEVEL): FAIL $(3)" $(CORRELATION_FAULTS)/$(1)/correlation.log \
	  || { tail -n 5 $(CORRELATION_FAULTS)/$(1)/correlation.log; \
	    echo "correlation fault $(1): the correlation failed without the expected line"; exit 1; }; \
	echo "correlation fault $(1): found as expected"
endef

# The cut run links every file of the run that the correlation reads, except the cut one.
CORRELATION_CUT = $(CORRELATION_FAULTS)/cut_sta
CORRELATION_CUT_STA = $(CORRELATION_CUT)/run/timing/func/$(CORRELATION_CORNER_slow)/sta.tsv

.PHONY: correlation-cut-sta correlation-record-without-level
correlation-cut-sta:
	rm -rf $(CORRELATION_CUT)
	mkdir -p $(CORRELATION_CUT)/run/parasitics $(dir $(CORRELATION_CUT_STA))
	ln -s $(abspath $(CORRELATION_RUN))/report.json $(CORRELATION_CUT)/run/report.json
	ln -s $(foreach corner,slow fast,$(abspath $(call correlation_spef_signoff,$(corner)))) $(CORRELATION_CUT)/run/parasitics/
	mkdir -p $(CORRELATION_CUT)/run/timing/shift
	ln -s $(foreach corner,slow fast,$(abspath $(CORRELATION_RUN))/timing/shift/$(CORRELATION_CORNER_$(corner))) \
	  $(CORRELATION_CUT)/run/timing/shift/
	ln -s $(abspath $(CORRELATION_RUN))/timing/func/$(CORRELATION_CORNER_fast) $(CORRELATION_CUT)/run/timing/func/
	head -c $$(( $$(stat -c %s $(CORRELATION_RUN)/timing/func/$(CORRELATION_CORNER_slow)/sta.tsv) / 2 )) \
	  $(CORRELATION_RUN)/timing/func/$(CORRELATION_CORNER_slow)/sta.tsv > $(CORRELATION_CUT_STA)
	$(call correlation_fault,cut_sta,CORRELATION_RUN=$(CORRELATION_CUT)/run,$(CORRELATION_CUT_STA) does not end with its line 'end')

correlation-record-without-level:
	rm -rf $(CORRELATION_FAULTS)/record
	mkdir -p $(CORRELATION_FAULTS)/record
	grep -v "^$(TNR_LEVEL),setup_slack_ns," $(CORRELATION_RECORD) > $(CORRELATION_FAULTS)/record/signoff.csv
	$(call correlation_fault,record,CORRELATION_RECORD=$(CORRELATION_FAULTS)/record/signoff.csv,$(CORRELATION_FAULTS)/record/signoff.csv has no row $(TNR_LEVEL)$(correlation_comma)setup_slack_ns)
