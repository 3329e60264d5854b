# Sign-off of tnr, revision C: the metal-only change of revision B
include = ["signoff/tnr.limits.toml", "signoff/tnr.shared.toml"]
name = "tnr_c"
design = "build/tnr_c/design.json"

[files]
synth = "build/tnr_c/synth/tnr.v"
def = "build/tnr_c/final/tnr.def"
gds = "build/tnr_c/final/tnr.gds"

# Revision B's routed layout is the start. Only wires and vias up to Metal5 may change,
# and the grid's TopMetal1 straps and the chip's TopMetal2 stay as they are.
[frozen]
start = "build/tnr_b/final/tnr.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "Revision C is a metal-only respin of B from A's spare cells, so no instance is added, moved or resized and the clock tree and the pins stay as they are."
