# Routes of the fast grade with the corner RC setting, included by the project's Makefile.
# A route is released only once the fast grade's own settings take it over.

FAST_ROUTE ?= 4
TNR_FAST_ROUTE_BUILD ?= build/tnr_fast_route$(FAST_ROUTE)
FAST_ROUTE_LEVEL = tnr_fast_route$(FAST_ROUTE)

# Every target of the fast grade runs for a route as fast-route-TARGET, in the route's own
# build folder, from the fast grade's synthesized netlist.
FAST_ROUTE_MAKE = $(FAST_MAKE) TNR_BUILD=$(TNR_FAST_ROUTE_BUILD) TNR_LEVEL=$(FAST_ROUTE_LEVEL) \
  LAYOUT_CONFIG=$(abspath flow/config_fast_corner.mk) \
  LAYOUT_SETTINGS="flow/config.mk flow/config_fast.mk flow/config_fast_corner.mk" LAYOUT_CORNER_RC=1 \
  SIGNOFF_CONFIG=$(TNR_FAST_ROUTE_BUILD)/signoff.toml EARLY_OUT=$(SIGNOFF_OUT)/$(FAST_ROUTE_LEVEL)_early \
  FUNCTION_OUT=$(SIGNOFF_OUT)/$(FAST_ROUTE_LEVEL)_function

.PHONY: fast-route-netlist
fast-route-netlist: fast-sources
	$(FAST_MAKE) synth
	mkdir -p $(TNR_FAST_ROUTE_BUILD)/synth
	cmp -s $(TNR_FAST_BUILD)/synth/tnr.v $(TNR_FAST_ROUTE_BUILD)/synth/tnr.v \
	  || cp $(TNR_FAST_BUILD)/synth/tnr.v $(TNR_FAST_ROUTE_BUILD)/synth/tnr.v

# The fast grade's sign-off configuration with the route's files and name
$(TNR_FAST_ROUTE_BUILD)/signoff.toml: signoff/tnr_fast.toml
	mkdir -p $(@D)
	grep -q '^def = "build/tnr_fast/final/tnr.def"$$' $<
	sed -e 's#^\(synth\|def\|gds\) = "build/tnr_fast/#\1 = "$(TNR_FAST_ROUTE_BUILD)/#' \
	  -e 's#^name = "tnr_fast"$$#name = "$(FAST_ROUTE_LEVEL)"#' $< > $@
	test "$$(grep -c '^\(name = "$(FAST_ROUTE_LEVEL)"\|\(synth\|def\|gds\) = "$(TNR_FAST_ROUTE_BUILD)/\)' $@)" = 4

fast-route-%: fast-route-netlist $(TNR_FAST_ROUTE_BUILD)/signoff.toml
	$(FAST_ROUTE_MAKE) $*

# A route has no recorded run, so its correlation takes its own run's worst slacks as the
# record.
FAST_ROUTE_RUN = $(SIGNOFF_OUT)/$(FAST_ROUTE_LEVEL)
FAST_ROUTE_RECORD = $(TNR_FAST_ROUTE_BUILD)/record.csv

.PHONY: fast-route-correlation
fast-route-correlation:
	test -f $(FAST_ROUTE_RUN)/report.json
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print("name,figure,value"); [print(f"$(FAST_ROUTE_LEVEL),{name},{figures[name]}") for name in ("setup_slack_ns", "hold_slack_ns")]' \
	  $(FAST_ROUTE_RUN)/report.json > $(FAST_ROUTE_RECORD)
	$(FAST_ROUTE_MAKE) correlation-level CORRELATION_RECORD=$(FAST_ROUTE_RECORD) CORRELATION_RUN=$(FAST_ROUTE_RUN)
