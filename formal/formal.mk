# Proofs on the RTL

FORMAL_BUILD = build/formal
READY_PROOF_FILES = $(wildcard formal/ready_between_frames/*) scripts/run_proof.sh
READY_PROOF_CASE = tests/cases/ready_proof/frame_ends_early.patch

.PHONY: prove prove-ready prove-ready-b prove-ready-cases prove-ready-scan-free prove-ready-scan-high
prove: prove-ready prove-ready-b prove-ready-cases

# The proof runs on revision A and on revision B's patched RTL, and must fail on a copy
# in which a frame ends too early.
prove-ready: $(READY_PROOF_FILES)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_a functional pass

prove-ready-b: $(READY_PROOF_FILES) $(TNR_B_SOURCES)/patched
	bash scripts/run_proof.sh $(TNR_B_SOURCES) $(FORMAL_BUILD)/ready_b functional pass

prove-ready-cases: $(READY_PROOF_FILES) $(READY_PROOF_CASE)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_case_proof functional no-pass $(READY_PROOF_CASE)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_case_bounded directed trace $(READY_PROOF_CASE)

# With scan_en free, or held high, the bounded runs are expected to reach the condition.
# They take long, so no other target runs them.
prove-ready-scan-free: $(READY_PROOF_FILES)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_scan_free scan_free trace

prove-ready-scan-high: $(READY_PROOF_FILES)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_scan_high scan_high trace
