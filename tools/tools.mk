# Tool commands and the recipes that name them, included by the project's Makefile

SYNTH ?= gatesyn
ROUTER ?= laypnr
SIMULATOR ?= poppy
EQUIV ?= eqcheck

TOOL_THREADS ?= 4
TNR_BUILD ?= build/tnr
RTL_FILES := $(wildcard rtl/*.sv rtl/mem/*.sv rtl/lib/*.sv)

# Synthesis
SYNTH_DIR := $(TNR_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tnr.v

# Synthesis runs in SYNTH_SOURCES, the project's root or a patched copy of its sources, and
# TNR_GRADE selects the grade's constraints.
SYNTH_SOURCES ?= .
SYNTH_INPUTS ?= tools/synth.tcl constraints/tnr.sdc $(RTL_FILES)
TNR_GRADE ?=

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_SOURCES) && TNR_GRADE=$(TNR_GRADE) $(SYNTH) --run-record $(abspath $(SYNTH_DIR))/run.json \
	  $(abspath tools/synth.tcl) $(abspath $(SYNTH_DIR)) $(TOOL_THREADS) 2> $(abspath $(SYNTH_DIR))/synth.log \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis of revision B, in the folder of its patched sources
TNR_B_BUILD ?= build/tnr_b
TNR_B_SOURCES := $(TNR_B_BUILD)/src
TNR_B_SYNTH_DIR := $(TNR_B_BUILD)/synth
TNR_B_SYNTH_NETLIST := $(TNR_B_SYNTH_DIR)/tnr.v

$(TNR_B_SYNTH_NETLIST): tools/synth.tcl $(TNR_B_SOURCES)/patched
	mkdir -p $(TNR_B_SYNTH_DIR)
	cd $(TNR_B_SOURCES) && $(SYNTH) --run-record $(abspath $(TNR_B_SYNTH_DIR))/run.json $(abspath tools/synth.tcl) \
	  $(abspath $(TNR_B_SYNTH_DIR)) $(TOOL_THREADS) 2> $(abspath $(TNR_B_SYNTH_DIR))/synth.log \
	  || { tail -n 20 $(TNR_B_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(TNR_B_SYNTH_DIR)/synth.log

.PHONY: synth-b
synth-b: $(TNR_B_SYNTH_NETLIST)

# Synthesis of revision C, in the folder of its patched sources
TNR_C_BUILD ?= build/tnr_c
TNR_C_SOURCES := $(TNR_C_BUILD)/src
TNR_C_SYNTH_DIR := $(TNR_C_BUILD)/synth
TNR_C_SYNTH_NETLIST := $(TNR_C_SYNTH_DIR)/tnr.v

$(TNR_C_SYNTH_NETLIST): tools/synth.tcl $(TNR_C_SOURCES)/patched
	mkdir -p $(TNR_C_SYNTH_DIR)
	cd $(TNR_C_SOURCES) && $(SYNTH) --run-record $(abspath $(TNR_C_SYNTH_DIR))/run.json $(abspath tools/synth.tcl) \
	  $(abspath $(TNR_C_SYNTH_DIR)) $(TOOL_THREADS) 2> $(abspath $(TNR_C_SYNTH_DIR))/synth.log \
	  || { tail -n 20 $(TNR_C_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(TNR_C_SYNTH_DIR)/synth.log

.PHONY: synth-c
synth-c: $(TNR_C_SYNTH_NETLIST)

# The router runs the layout flow in place of openroad
ROUTER_EXE := $(shell command -v $(ROUTER))
FLOW_TOOLS := OPENROAD_EXE=$(ROUTER_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

# The extraction engine of a layout with the corner RC setting, for the extraction of the
# hold repair after routing and the final one
FLOW_CORNER_TOOLS := PRE_DETAIL_ROUTE_TCL=$(abspath tools/extraction.tcl) PRE_FINAL_REPORT_TCL=$(abspath tools/extraction.tcl)

# Equivalence of the flow's last netlist with the RTL
EQUIV_NETLIST ?= $(TNR_BUILD)/place/tnr.v
EQUIV_DIR := $(TNR_BUILD)/equiv

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	tclsh tools/equiv.tcl $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(TOOL_THREADS) $(SYNTH_SOURCES)

# RTL simulation of one testbench run
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := $(KIT_VERILOG) \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_DIR := $(TNR_BUILD)/sim
TEST ?= workload
SEED ?= 1

.PHONY: sim
sim:
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(SIM_DIR)/files.f
	$(SIMULATOR) sim -DFUNCTIONAL $(SIM_MODELS) \
	  -f $(SIM_DIR)/files.f --top tnr_tb --seed $(SEED) +test=$(TEST) \
	  > $(SIM_DIR)/$(TEST).log 2>&1; status=$$?; tail -n 20 $(SIM_DIR)/$(TEST).log; exit $$status

# Every tool above must be on the path
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(ROUTER) $(SIMULATOR) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ---------------------------------------------------------------------------------------
# Scan shift and four-state runs of the simulator
# ---------------------------------------------------------------------------------------

KIT_PRIMITIVES := $(dir $(KIT_VERILOG))sg13g2_udp.v
SIM_MODELS := -v $(KIT_PRIMITIVES) $(foreach model,$(KIT_MODELS),-v $(model))

# Scan shift through every chain of a stitched netlist. SCAN_NETLIST_EDIT names a script
# of tests/cases/scan_shift that edits a copy of the netlist, which is then run against
# the chain map of the unedited one.
SCAN_NETLIST ?= $(TNR_BUILD)/place/tnr.v
SCAN_NETLIST_EDIT ?=
SCAN_DIR ?= $(TNR_BUILD)/scan_shift
SCAN_SIMULATED = $(if $(SCAN_NETLIST_EDIT),$(SCAN_DIR)/edited.v,$(SCAN_NETLIST))

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt $(SCAN_DIR)/scan_chain_table.svh
	$(if $(SCAN_NETLIST_EDIT),tclsh $(SCAN_NETLIST_EDIT) $(SCAN_DIR)/chains.txt $(SCAN_NETLIST) $(SCAN_DIR)/edited.v)
	$(SIMULATOR) sim -nospecify $(SIM_MODELS) $(SCAN_SIMULATED) tb/tnr_scan_shift_tb.sv -I $(SCAN_DIR) \
	  --top tnr_scan_shift_tb --seed $(SEED) --threads $(TOOL_THREADS) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	  status=$$?; grep -v "warning:" $(SCAN_DIR)/scan_shift.log | tail -n 40; \
	  [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log

# Four-state run of the RTL of FOUR_STATE_DESIGN, or of FOUR_STATE_NETLIST where one is given.
# FOUR_STATE_PATCH names a patch of tests/cases/four_state that is applied to a copy of the RTL.
FOUR_STATE_NETLIST ?=
FOUR_STATE_PATCH ?=
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_DIR ?= $(TNR_BUILD)/four_state
FOUR_STATE_SOURCES = $(if $(FOUR_STATE_NETLIST),-nospecify rtl/tnr_pkg.sv $(FOUR_STATE_NETLIST) +netlist,-f $(FOUR_STATE_DIR)/files.f)

.PHONY: four-state
four-state: $(FOUR_STATE_NETLIST)
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(FOUR_STATE_DESIGN)"))["files"]))' > $(FOUR_STATE_DIR)/files.f
	$(if $(FOUR_STATE_PATCH),cp -r rtl $(FOUR_STATE_DIR)/rtl && patch -d $(FOUR_STATE_DIR) -p1 < $(FOUR_STATE_PATCH) \
	  && sed -i 's|^rtl/|$(FOUR_STATE_DIR)/rtl/|' $(FOUR_STATE_DIR)/files.f)
	$(SIMULATOR) sim -DFUNCTIONAL $(SIM_MODELS) $(FOUR_STATE_SOURCES) tb/tnr_four_state_tb.sv \
	  --top tnr_four_state_tb --seed $(SEED) --threads $(TOOL_THREADS) > $(FOUR_STATE_DIR)/four_state.log 2>&1; \
	  status=$$?; grep -v "warning:" $(FOUR_STATE_DIR)/four_state.log | tail -n 40; \
	  [ $$status -eq 0 ] && grep -q "^FOUR STATE PASS" $(FOUR_STATE_DIR)/four_state.log

# Resets run of the testbench from a random start. Every register and memory word of the
# block starts at a value drawn from the run's seed, and the first resets come in the run's
# order. A run fails on any error or failed assertion, and without its last line BENCH PASS.
# The orders request_pending and random_request must find a request pending on the cfg_clk
# side when cfg_rst_n is first asserted after rst_n has ended, or the run fails. The runs of a
# level go side by side, one simulator thread each, with the level's own design description
# and the settings of its bench runs (the revision and range).
RANDOM_START_RUNS ?= together:11 clk_first:12 cfg_first:13 clk_then_cfg:14 \
  request_pending:15 random_request:31 random_request:47 random_request:61
RANDOM_START_DESIGN ?= $(FOUR_STATE_DESIGN)
RANDOM_START_DIR ?= $(TNR_BUILD)/random_start
random_start_settings = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  print(" ".join(runs[0].split()[1:]))' $(RANDOM_START_DESIGN)

.PHONY: random-start
random-start: $(RANDOM_START_DESIGN)
	rm -rf $(RANDOM_START_DIR)
	mkdir -p $(RANDOM_START_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $(RANDOM_START_DESIGN) > $(RANDOM_START_DIR)/files.f
	@settings="$$($(random_start_settings))" || exit 1; \
	echo "random start: design $(RANDOM_START_DESIGN), bench settings '$$settings'"; \
	pids=""; \
	for run in $(RANDOM_START_RUNS); do \
	  order=$${run%%:*}; seed=$${run##*:}; log=$(RANDOM_START_DIR)/resets_$${order}_$$seed.log; \
	  $(SIMULATOR) sim -DFUNCTIONAL $(SIM_MODELS) -f $(RANDOM_START_DIR)/files.f tb/tnr_random_start_check.sv \
	    --top tnr_tb --seed $$seed --two-state=random:$$seed --two-state-module tnr \
	    +test=resets +power_up=$$order +seed=$$seed $$settings > $$log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; index=0; \
	for run in $(RANDOM_START_RUNS); do \
	  index=$$((index + 1)); pid=$$(echo $$pids | cut -d' ' -f$$index); \
	  wait $$pid; run_status=$$?; \
	  order=$${run%%:*}; seed=$${run##*:}; log=$(RANDOM_START_DIR)/resets_$${order}_$$seed.log; \
	  echo "random start: resets run, first resets $$order, seed $$seed"; \
	  grep -v "warning:" $$log | grep -v "^random start: bank\|^random start: prefetch" | tail -n 12; \
	  if [ $$run_status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q "BENCH FAIL\|ERROR\|Error" $$log; then \
	    echo "random start, $$order, seed $$seed: FAIL"; status=1; \
	  else \
	    echo "random start, $$order, seed $$seed: PASS"; \
	  fi; \
	done; \
	exit $$status

# The testbench's full-size run (+test=full_size): a 1920 x 1088 frame between two frames
# of 64 x 32, with vectors across the level's range and beyond it, outside the seven runs
# of the sign-off's bench.
# It fails on any error, and without its last line BENCH PASS.
FULL_SIZE_DESIGN ?= $(FOUR_STATE_DESIGN)
FULL_SIZE_DIR ?= $(TNR_BUILD)/full_size
FULL_SIZE_SEED ?= 1

.PHONY: full-size
full-size: $(FULL_SIZE_DESIGN)
	rm -rf $(FULL_SIZE_DIR)
	mkdir -p $(FULL_SIZE_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $(FULL_SIZE_DESIGN) > $(FULL_SIZE_DIR)/files.f
	@settings="$$(python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  print(" ".join(runs[0].split()[1:]))' $(FULL_SIZE_DESIGN))" || exit 1; \
	echo "full size: design $(FULL_SIZE_DESIGN), bench settings '$$settings', seed $(FULL_SIZE_SEED)"; \
	$(SIMULATOR) sim -DFUNCTIONAL $(SIM_MODELS) -f $(FULL_SIZE_DIR)/files.f --top tnr_tb --seed $(FULL_SIZE_SEED) \
	  +test=full_size +seed=$(FULL_SIZE_SEED) $$settings > $(FULL_SIZE_DIR)/full_size.log 2>&1; \
	run_status=$$?; grep -v "warning:" $(FULL_SIZE_DIR)/full_size.log | tail -n 14; \
	if [ $$run_status -ne 0 ] || [ "$$(tail -n 1 $(FULL_SIZE_DIR)/full_size.log)" != "BENCH PASS" ] \
	  || grep -q "BENCH FAIL\|ERROR\|Error" $(FULL_SIZE_DIR)/full_size.log; then \
	  echo "full size: FAIL"; exit 1; \
	fi; \
	echo "full size: PASS"

# The power-up order random_request at seed 42 is a listed miss: the cfg_clk side powers up
# holding a write, which the block performs before the first cfg_rst_n, so a curve entry
# reads a value that no master wrote. The run fails, and it stays out of the landing checks.
.PHONY: random-start-miss
random-start-miss:
	$(SUBMAKE) random-start RANDOM_START_RUNS=random_request:42 RANDOM_START_DIR=$(TNR_BUILD)/random_start_miss

# Random runs of the ready harness of formal/ready_between_frames. With scan_en toggled
# the run must reach the condition that the proof excludes while scan_en is low; with
# scan_en low it must not reach it in two million cycles. READY_SEARCH_SCAN_SEEDS and
# READY_SEARCH_LOW_SEEDS name the runs' seeds, and READY_SEARCH_RTL the RTL folder, which
# may be a patched copy.
READY_SEARCH_SCAN_SEEDS ?= 4
READY_SEARCH_LOW_SEEDS ?= 3
READY_SEARCH_DIR ?= build/formal/ready_search
READY_SEARCH_RTL ?= rtl
READY_SEARCH_FILES = $(addprefix $(READY_SEARCH_RTL)/,tnr_pkg.sv tnr_input.sv tnr_match.sv tnr_blend.sv lib/tnr_clock_gate.sv) \
  formal/ready_between_frames/sg13g2_slgcp_1.sv formal/ready_between_frames/ready_proof.sv \
  formal/ready_between_frames/ready_search_tb.sv

.PHONY: ready-search
ready-search:
	rm -rf $(READY_SEARCH_DIR)
	mkdir -p $(READY_SEARCH_DIR)
	@status=0; \
	for run in $(foreach seed,$(READY_SEARCH_SCAN_SEEDS),scan_toggle:$(seed):REACHED) \
	  $(foreach seed,$(READY_SEARCH_LOW_SEEDS),scan_low:$(seed):NOT_REACHED); do \
	  mode=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr _ ' '); \
	  log=$(READY_SEARCH_DIR)/$${mode}_$$seed.log; \
	  $(SIMULATOR) sim $(READY_SEARCH_FILES) --top ready_search_tb --seed $$seed \
	    $$( [ $$mode = scan_toggle ] && echo +scan_toggle ) > $$log 2>&1; \
	  run_status=$$?; \
	  line=$$(grep "^READY SEARCH" $$log | tail -n 1); \
	  echo "ready search, $$mode, seed $$seed: $${line:-no result line}"; \
	  if [ $$run_status -ne 0 ] || ! echo "$$line" | grep -q "^READY SEARCH $$expect "; then \
	    echo "ready search, $$mode, seed $$seed: FAIL (expected $$expect)"; status=1; \
	  fi; \
	done; \
	exit $$status
