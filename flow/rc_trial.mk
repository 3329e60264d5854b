# Trial of revision A with the technology LEF's via resistance in the flow's estimates and
# final extraction, included by the project's Makefile. It is not released.

TNR_RC_TRIAL_BUILD ?= build/tnr_rc_trial

# Every target of revision A runs for the trial as rc-trial-TARGET, in its own build
# folder and with its own settings. The trial starts from A's synthesized netlist.
RC_TRIAL_MAKE = $(SUBMAKE) TNR_BUILD=$(TNR_RC_TRIAL_BUILD) TNR_LEVEL=tnr_rc_trial \
  LAYOUT_CONFIG=$(abspath flow/config_rc_trial.mk) LAYOUT_SETTINGS="flow/config.mk flow/config_rc_trial.mk" LAYOUT_CORNER_RC=0 \
  SIGNOFF_CONFIG=$(TNR_RC_TRIAL_BUILD)/signoff.toml EARLY_OUT=$(SIGNOFF_OUT)/tnr_rc_trial_early \
  FUNCTION_OUT=$(SIGNOFF_OUT)/tnr_rc_trial_function

.PHONY: rc-trial-netlist
rc-trial-netlist: $(SYNTH_NETLIST)
	mkdir -p $(TNR_RC_TRIAL_BUILD)/synth
	cmp -s $< $(TNR_RC_TRIAL_BUILD)/synth/tnr.v || cp $< $(TNR_RC_TRIAL_BUILD)/synth/tnr.v

# A's sign-off configuration with the trial's files and name
$(TNR_RC_TRIAL_BUILD)/signoff.toml: signoff/tnr.toml
	mkdir -p $(@D)
	grep -q '^def = "build/tnr/final/tnr.def"$$' $<
	sed -e 's|"build/tnr/|"$(TNR_RC_TRIAL_BUILD)/|' -e 's|^design = |name = "tnr_rc_trial"\ndesign = |' $< > $@

rc-trial-%: rc-trial-netlist $(TNR_RC_TRIAL_BUILD)/signoff.toml
	$(RC_TRIAL_MAKE) $*

# The trial has no recorded run, so its correlation takes its own run's worst slacks as the
# record.
RC_TRIAL_RUN = $(SIGNOFF_OUT)/tnr_rc_trial
RC_TRIAL_RECORD = $(TNR_RC_TRIAL_BUILD)/record.csv

.PHONY: rc-trial-correlation
rc-trial-correlation:
	test -f $(RC_TRIAL_RUN)/report.json
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print("name,figure,value"); [print(f"tnr_rc_trial,{name},{figures[name]}") for name in ("setup_slack_ns", "hold_slack_ns")]' \
	  $(RC_TRIAL_RUN)/report.json > $(RC_TRIAL_RECORD)
	$(RC_TRIAL_MAKE) correlation-level CORRELATION_RECORD=$(RC_TRIAL_RECORD) CORRELATION_RUN=$(RC_TRIAL_RUN)
