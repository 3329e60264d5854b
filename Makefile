# Temporal noise reducer: RTL checks, synthesis, layout and sign-off

TNR_BUILD ?= build/tnr
TNR_LEVEL ?= tnr
SIGNOFF_CONFIG ?= signoff/tnr.toml
SIGNOFF_OUT := build/signoff
EARLY_OUT ?= $(SIGNOFF_OUT)/early
FUNCTION_OUT ?= $(SIGNOFF_OUT)/function

include tools/tools.mk
include flow/flow.mk
include flow/signoff.mk
include flow/views.mk
include flow/check_lef.mk
include flow/correlation.mk
include flow/eco.mk
include flow/revision_c.mk
include flow/revision_c_bench.mk
include flow/fast.mk
include flow/compact.mk
include flow/lp.mk
include flow/wide.mk
include flow/rc_trial.mk
include formal/formal.mk

.DEFAULT_GOAL := ci

# RTL lint
RTL_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ns/10ps --top-module tnr $(RTL_SOURCES) \
	  $(dir $(KIT_VERILOG))sg13g2_udp.v $(KIT_VERILOG) $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -Wno-fatal 2> $(TNR_BUILD)/lint.log; \
	  grep -v "^ " $(TNR_BUILD)/lint.log | grep "%Warning\|%Error" | grep "rtl/" ; \
	  ! grep -q "%Error" $(TNR_BUILD)/lint.log

# Sign-off groups that need only the sources: lock, design, testbench, mutants and coverage
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: function-checks
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(FUNCTION_OUT)

# Constraints and taps of the placed layout
.PHONY: early
early: $(TNR_BUILD)/place/tnr.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(EARLY_OUT)

# Landing checks
.PHONY: ci
ci:
	bash scripts/ci.sh
