# Sign-off of tnr, revision A
include = ["signoff/tnr.limits.toml", "signoff/tnr.shared.toml"]
design = "design.json"

[files]
synth = "build/tnr/synth/tnr.v"
def = "build/tnr/final/tnr.def"
gds = "build/tnr/final/tnr.gds"

# Own checks on a planted fault
[[fault]]
patch = "tests/cases/ready_proof/frame_ends_early.patch"
command = "make prove-ready"
says = "expected pass"

[[fault]]
name = "frame_ends_early_search"
patch = "tests/cases/ready_proof/frame_ends_early.patch"
command = "make ready-search"
says = "expected NOT REACHED"

[[fault]]
patch = "tests/cases/four_state/output_register_unreset.patch"
command = "make four-state"
says = "vid_out_first was unknown"
