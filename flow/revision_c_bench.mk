# Testbench runs of revision C and the power-up rule, included by the project's Makefile

# Power-up rule of A, B and the derivatives, from a random start: cfg_rst_n is first
# asserted while rst_n is held, and the two are released in random order. Every seed
# below powers the cfg_clk side up with a request held, which the run must confirm.
RANDOM_START_RULE_RUNS ?= rule:1 rule:7 rule:14 rule:15 rule:31 rule:42 rule:47 rule:61

.PHONY: random-start-rule random-start-rule-b random-start-rule-c
random-start-rule:
	$(SUBMAKE) random-start RANDOM_START_RUNS="$(RANDOM_START_RULE_RUNS)" RANDOM_START_DIR=$(TNR_BUILD)/random_start_rule
random-start-rule-b: $(TNR_B_BUILD)/design.json
	$(SUBMAKE) random-start RANDOM_START_DESIGN=$(TNR_B_BUILD)/design.json RANDOM_START_RUNS="$(RANDOM_START_RULE_RUNS)" \
	  RANDOM_START_DIR=$(TNR_B_BUILD)/random_start_rule
random-start-rule-c: $(TNR_C_BUILD)/design.json
	$(SUBMAKE) random-start RANDOM_START_DESIGN=$(TNR_C_BUILD)/design.json RANDOM_START_RUNS="$(RANDOM_START_RULE_RUNS)" \
	  RANDOM_START_DIR=$(TNR_C_BUILD)/random_start_rule

# Planted fault: revision C's sources without the reset change of tests/cases/revision_c,
# run from the random start that finds the power-up fault. The target passes only when
# that run fails on the access that no master made.
TNR_C_FAULT := $(TNR_C_BUILD)/fault
TNR_C_FAULT_PATCH := tests/cases/revision_c/without_reset_change.patch

.PHONY: random-start-c-fault
random-start-c-fault: $(TNR_C_BUILD)/design.json
	rm -rf $(TNR_C_FAULT)
	mkdir -p $(TNR_C_FAULT)
	cp -r $(TNR_C_SOURCES) $(TNR_C_FAULT)/src
	patch -d $(TNR_C_FAULT)/src -p1 --no-backup-if-mismatch < $(TNR_C_FAULT_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [path.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1) for path in d["files"]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	  $(TNR_C_BUILD)/design.json $(TNR_C_SOURCES) $(TNR_C_FAULT)/src $(TNR_C_FAULT)/design.json
	grep -q "$(TNR_C_FAULT)/src/rtl/tnr.sv" $(TNR_C_FAULT)/design.json
	if $(SUBMAKE) random-start RANDOM_START_DESIGN=$(TNR_C_FAULT)/design.json RANDOM_START_RUNS=random_request:42 \
	  RANDOM_START_DIR=$(TNR_C_FAULT)/random_start; then \
	  echo "revision C fault: the run passed, so the random start misses the fault"; exit 1; \
	fi
	grep -q "the clk side performed an access that no master made" \
	  $(TNR_C_FAULT)/random_start/resets_random_request_42.log \
	  || { echo "revision C fault: the run failed without the expected error"; exit 1; }
	echo "revision C fault: found as expected"
