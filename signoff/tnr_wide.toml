# Sign-off of tnr_wide: revision B's function with a horizontal vector range of +-52 pixels
# The modes and port budgets are the 143 MHz grade's, whose constraint file serves as it is.
include = ["signoff/tnr_wide.limits.toml", "signoff/tnr.shared.toml"]
name = "tnr_wide"
design = "$build/design.json"

[vars]
build = "build/tnr_wide"

[files]
synth = "$build/synth/tnr.v"
def = "$build/final/tnr.def"
gds = "$build/final/tnr.gds"

# Window banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
