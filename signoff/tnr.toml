# Sign-off of tnr, revision A
include = ["signoff/tnr.limits.toml", "signoff/tnr.shared.toml"]
design = "design.json"

[files]
synth = "build/tnr/synth/tnr.v"
def = "build/tnr/final/tnr.def"
gds = "build/tnr/final/tnr.gds"
