# Sign-off of tnr_lp: revision B's function at 143 MHz in A's outline and pins, at less power
# The modes and port budgets are the 143 MHz grade's, whose constraint file serves as it is.
include = ["signoff/tnr_lp.limits.toml", "signoff/tnr.shared.toml"]
name = "tnr_lp"
design = "$build/design.json"

[vars]
build = "build/tnr_lp"

[files]
synth = "$build/synth/tnr.v"
def = "$build/final/tnr.def"
gds = "$build/final/tnr.gds"
