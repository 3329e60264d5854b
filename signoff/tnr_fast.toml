# Sign-off of tnr_fast: revision B's function at 166.7 MHz in revision A's outline
include = ["signoff/tnr_fast.limits.toml", "signoff/tnr.common.toml"]
name = "tnr_fast"
design = "build/tnr_fast/design.json"

[files]
synth = "build/tnr_fast/synth/tnr.v"
def = "build/tnr_fast/final/tnr.def"
gds = "build/tnr_fast/final/tnr.gds"

# Modes
# The constraint file of the 143 MHz grade serves, with TNR_GRADE selecting the 6.0 ns
# period and the fast grade's port budgets.
[[mode]]
name = "func"
sdc = ["constraints/tnr.sdc"]
vars = { tnr_mode = "func", TNR_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/tnr.sdc"]
vars = { tnr_mode = "shift", TNR_GRADE = "fast" }

# Port budgets in shift mode
# Shift keeps the functional budgets on the functional ports, as in the 143 MHz grade.
[[timing.port]]
name = "vid_in_*"
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "mv_in_*"
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "vid_out_*"
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 3.25]
output_ns = [0.0, 3.25]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# Scan ports
# The tester gets a fifth of each chain's period on either side: 1.2 ns on the clk chains
# and 7.4 ns on the cfg_clk chain in func mode, 8 ns on every chain while shifting.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
