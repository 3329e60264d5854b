# Modes and port budgets of the 143 MHz grade, shared by both revisions
include = ["signoff/tnr.common.toml"]

# Modes
# One constraint file serves both. tnr_mode selects the shift periods and the case
# analysis of scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["constraints/tnr.sdc"]
vars = { tnr_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tnr.sdc"]
vars = { tnr_mode = "shift" }

# Port budgets in shift mode
# The specification gives budgets for the functional mode. Shift keeps the same budgets on
# the functional ports, so that they stay timed against the 40 ns clocks.
[[timing.port]]
name = "vid_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "mv_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "vid_out_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# Scan ports
# The tester gets a fifth of each chain's period on either side: 1.4 ns on the clk chains
# and 7.4 ns on the cfg_clk chain in func mode, 8 ns on every chain while shifting.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
