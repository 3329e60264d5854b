# Proofs on the RTL, included by the project's Makefile
#
# The input's ready between frames: its empty-buffer term is implied by the other terms in
# every state reachable in functional use (scan_en low), in revision A and in revision B.
# The cases show the proof failing where a frame ends too early, and the bounded run with
# scan_en free shows the term acting once the test enable opens the clock gates.

FORMAL_BUILD = build/formal
READY_PROOF_FILES = $(wildcard formal/ready_between_frames/*) scripts/run_proof.sh
READY_PROOF_CASE = tests/cases/ready_proof/frame_ends_early.patch

.PHONY: prove prove-ready prove-ready-b prove-ready-cases prove-ready-scan-free
prove: prove-ready prove-ready-b prove-ready-cases

prove-ready: $(READY_PROOF_FILES)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_a functional pass

prove-ready-b: $(READY_PROOF_FILES) $(TNR_B_SOURCES)/patched
	bash scripts/run_proof.sh $(TNR_B_SOURCES) $(FORMAL_BUILD)/ready_b functional pass

prove-ready-cases: $(READY_PROOF_FILES) $(READY_PROOF_CASE)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_case_proof functional no-pass $(READY_PROOF_CASE)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_case_bounded directed trace $(READY_PROOF_CASE)

# A bounded run of 700 steps; it takes long, so only this target runs it.
prove-ready-scan-free: $(READY_PROOF_FILES)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_scan_free scan_free trace
