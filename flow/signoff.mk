# Sign-off of the block and the project's own checks, included by the project's Makefile

FINAL_NETLIST ?= $(TNR_BUILD)/final/tnr.v
FINAL_GDS ?= $(TNR_BUILD)/final/tnr.gds
OWN_CHECKS_LOG = $(SIGNOFF_OUT)/own
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Scan shift on the placed netlist and four-state runs of the RTL and that netlist, for
# every landing
.PHONY: own-checks
own-checks:
	@status=0; \
	$(SUBMAKE) scan-shift || status=1; \
	$(SUBMAKE) four-state || status=1; \
	$(SUBMAKE) four-state-placed || status=1; \
	exit $$status

# The RTL leaves an unknown condition of an if to its else branch, so a register without
# reset can stay hidden there. The netlist runs have no such blind spot.
.PHONY: four-state-placed
four-state-placed:
	$(SUBMAKE) four-state FOUR_STATE_NETLIST=$(TNR_BUILD)/place/tnr.v FOUR_STATE_DIR=$(TNR_BUILD)/place/four_state

.PHONY: four-state-final
four-state-final:
	test -f $(FINAL_NETLIST)
	$(SUBMAKE) four-state FOUR_STATE_NETLIST=$(FINAL_NETLIST) FOUR_STATE_DIR=$(TNR_BUILD)/final/four_state

# Whole sign-off run on the final layout
.PHONY: signoff-run
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(TNR_LEVEL)

.PHONY: scan-shift-final
scan-shift-final:
	test -f $(FINAL_NETLIST)
	$(SUBMAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=$(TNR_BUILD)/final/scan_shift

# The three revisions and the four derivatives from the sources to GDS, C after B, then the sign-off
# command, the own checks, the hand-off views of every level with their checks, and the
# correlation of the flow's timing with the sign-off's. The block is one level, so there is no
# flat timing across levels to run.
# The seven sign-off runs read only the built layouts, so they run side by side while the
# own checks run, at most SIGNOFF_JOBS at a time: six at once ran this machine's 47 GB out of
# memory with a seventh run beside them.
SIGNOFF_JOBS ?= 4
# Every step runs even after another has failed, and the target fails if any step failed.
# A sign-off verdict of OPEN is reported as it is and fails nothing.
SIGNOFF_RUNS = signoff-run signoff-run-b signoff-run-c fast-signoff-run compact-signoff-run lp-signoff-run wide-signoff-run
OWN_STEPS = prove scan-shift-final four-state four-state-final check-floorplan \
  scan-shift-b compare-layers revision-b-spares \
  scan-shift-c four-state-c four-state-final-c compare-layers-c revision-c-spares \
  fast-scan-shift-final fast-four-state fast-four-state-final fast-check-floorplan compare-lef-fast fast-read-lead \
  compact-scan-shift-final compact-four-state compact-four-state-final compact-check-floorplan \
  lp-scan-shift-final lp-four-state lp-four-state-final lp-check-floorplan compare-lef-lp lp-write-fault \
  wide-scan-shift-final wide-four-state wide-four-state-final wide-check-floorplan wide-reach-fault wide-read-lead \
  check-views check-views-b check-views-c fast-check-views compact-check-views lp-check-views wide-check-views \
  check-liberty-removed-arc check-liberty-optimistic-arc check-lef-moved-pin check-lef-cut-obstruction \
  check-vias-platform-value check-vias-moved-cell
# The correlation reads the sign-off runs' parasitics and reports, so it runs once they end.
AFTER_STEPS = correlation correlation-cut-sta correlation-record-without-level

.PHONY: signoff
signoff: gds eco eco-c fast-gds compact-gds lp-gds wide-gds
	test -f $(FINAL_NETLIST)
	mkdir -p $(OWN_CHECKS_LOG)
	@failed=""; summary=""; pids=""; \
	begin=$$(date +%s); \
	( printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_JOBS) -I RUN sh -c \
	  '$(SUBMAKE) RUN > $(OWN_CHECKS_LOG)/RUN.log 2>&1; echo $$? > $(OWN_CHECKS_LOG)/RUN.status; date +%s > $(OWN_CHECKS_LOG)/RUN.end' ) & \
	pids=$$!; \
	for step in $(OWN_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(SUBMAKE) $$step > $(OWN_CHECKS_LOG)/$$step.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	    failed="$$failed $$step"; \
	  fi; \
	  tail -n 30 $(OWN_CHECKS_LOG)/$$step.log; \
	  summary="$$summary$$(printf '%-18s %s in %d s' $$step $$result $$(( $$(date +%s) - start )))\n"; \
	done; \
	wait $$pids; \
	for step in $(AFTER_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(SUBMAKE) $$step > $(OWN_CHECKS_LOG)/$$step.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	    failed="$$failed $$step"; \
	  fi; \
	  tail -n 30 $(OWN_CHECKS_LOG)/$$step.log; \
	  summary="$$summary$$(printf '%-18s %s in %d s' $$step $$result $$(( $$(date +%s) - start )))\n"; \
	done; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "=== $$run"; \
	  tail -n 30 $(OWN_CHECKS_LOG)/$$run.log; \
	  if [ "$$(cat $(OWN_CHECKS_LOG)/$$run.status 2>/dev/null)" = 0 ]; then result=PASS; else result=FAIL; failed="$$failed $$run"; fi; \
	  summary="$$summary$$(printf '%-18s %s in %d s' $$run $$result $$(( $$(cat $(OWN_CHECKS_LOG)/$$run.end) - begin )))\n"; \
	done; \
	echo "=== summary"; \
	printf "$$summary"; \
	for run in $(SIGNOFF_RUNS); do \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(OWN_CHECKS_LOG)/$$run.log 2>/dev/null | tail -n 1); \
	  echo "$$run verdict: $${verdict:-none printed}"; \
	done; \
	for step in $$failed; do \
	  if grep -q "^$$step[[:space:]]" signoff/pending; then \
	    echo "$$step failed and has a row in signoff/pending"; \
	  else \
	    echo "$$step failed and has no row in signoff/pending"; \
	  fi; \
	done; \
	[ -z "$$failed" ]

# The power-up rule's margin: the time from cfg_rst_n to the cleared request at the clk
# side's request synchronizer, on a level's routed netlist (REQUEST_CLEAR_LEVEL) with the
# slow corner's SPEF of its views, whose vias have the technology LEF's resistance
REQUEST_CLEAR_LEVEL ?= $(TNR_BUILD)

.PHONY: request-clear
request-clear:
	test -f $(REQUEST_CLEAR_LEVEL)/final/tnr.v
	$(SUBMAKE) $(REQUEST_CLEAR_LEVEL)/views/tnr_slow.spef TNR_BUILD=$(REQUEST_CLEAR_LEVEL)
	SLOW_LIBS="$(SLOW_LIBS)" NETLIST=$(REQUEST_CLEAR_LEVEL)/final/tnr.v SPEF=$(REQUEST_CLEAR_LEVEL)/views/tnr_slow.spef \
	  sta -no_init -exit scripts/request_clear.tcl > $(REQUEST_CLEAR_LEVEL)/final/request_clear.txt 2>&1; \
	  status=$$?; tail -n 30 $(REQUEST_CLEAR_LEVEL)/final/request_clear.txt; \
	  arrival=$$(awk '$$2 == "data" && $$3 == "arrival" {print $$1}' $(REQUEST_CLEAR_LEVEL)/final/request_clear.txt); \
	  [ $$status -eq 0 ] && [ -n "$$arrival" ] && echo "request cleared $$arrival ns after cfg_rst_n falls"
