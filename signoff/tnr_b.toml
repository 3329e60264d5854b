# Sign-off of tnr, revision B: the metal-only change of revision A
include = ["signoff/tnr.limits.toml", "signoff/tnr.shared.toml"]
name = "tnr_b"
design = "build/tnr_b/design.json"

[files]
synth = "build/tnr_b/synth/tnr.v"
def = "build/tnr_b/final/tnr.def"
gds = "build/tnr_b/final/tnr.gds"

# Revision A's routed layout is the start. Only wires and vias up to Metal5 may change,
# and the grid's TopMetal1 straps and the chip's TopMetal2 stay as they are.
[frozen]
start = "build/tnr/final/tnr.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "Revision B is a metal-only respin of A from its spare cells, so no instance is added, moved or resized and the clock tree and the pins stay as they are."
