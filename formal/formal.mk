# Proofs on the RTL

FORMAL_BUILD = build/formal
READY_PROOF_FILES = $(wildcard formal/ready_between_frames/*) scripts/run_proof.sh
READY_PROOF_CASE = tests/cases/ready_proof/frame_ends_early.patch

.PHONY: prove prove-ready prove-ready-b prove-ready-cases prove-held-words prove-held-words-case
prove: prove-ready prove-ready-b prove-ready-cases ready-search prove-held-words prove-held-words-case

# The proof runs on revision A and on revision B's patched RTL, and must fail on a copy
# in which a frame ends too early. ready-search, in the tools' include, runs the harness at
# random, and must reach the excluded condition with scan_en toggled and only then.
prove-ready: $(READY_PROOF_FILES)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_a functional pass

prove-ready-b: $(READY_PROOF_FILES) $(TNR_B_SOURCES)/patched
	bash scripts/run_proof.sh $(TNR_B_SOURCES) $(FORMAL_BUILD)/ready_b functional pass

prove-ready-cases: $(READY_PROOF_FILES) $(READY_PROOF_CASE)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_case_proof functional no-pass $(READY_PROOF_CASE)
	bash scripts/run_proof.sh . $(FORMAL_BUILD)/ready_case_bounded directed trace $(READY_PROOF_CASE)

# Held words of the low-power derivative: a window-bank read that the address generator
# leaves out finds the word that B's read would return. The proof runs on the derivative's
# patched sources, and its bounded task must find a trace when the write check is removed.
HELD_WORDS_FILES = $(wildcard formal/held_words/*) scripts/run_proof.sh
HELD_WORDS_CASE = tests/cases/held_words/no_write_check.patch

prove-held-words: $(HELD_WORDS_FILES) $(LP_SOURCES)/patched
	PROOF=held_words/held_words bash scripts/run_proof.sh $(LP_SOURCES) $(FORMAL_BUILD)/held_words induction pass

prove-held-words-case: $(HELD_WORDS_FILES) $(LP_SOURCES)/patched $(HELD_WORDS_CASE)
	PROOF=held_words/held_words bash scripts/run_proof.sh $(LP_SOURCES) $(FORMAL_BUILD)/held_words_case bounded trace $(HELD_WORDS_CASE)
