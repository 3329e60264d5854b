# Sign-off of tnr_compact: revision B's function at 143 MHz in an outline of its own
# The modes and port budgets are the 143 MHz grade's, whose constraint file serves as it is.
include = ["signoff/tnr_compact.limits.toml", "signoff/tnr.shared.toml"]
name = "tnr_compact"
design = "build/tnr_compact/design.json"

[files]
synth = "build/tnr_compact/synth/tnr.v"
def = "build/tnr_compact/final/tnr.def"
gds = "build/tnr_compact/final/tnr.gds"
