#!/usr/bin/env python3
"""Write revision B's design description from revision A's: design.json SOURCE_DIR OUT [CLK_PERIOD_NS FLOW_CONFIG]"""

import json
import sys

source, source_dir, out = sys.argv[1:4]
with open(source) as file:
    design = json.load(file)

# The RTL comes from the patched copy, and every bench run takes the revision B model.
design["files"] = [f"{source_dir}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["plusargs"] = [f"{run} +revision_b" for run in design["bench"]["plusargs"]]

# A grade of revision B's function at another clk period, with its own layout settings
if len(sys.argv) > 4:
    period = float(sys.argv[4])
    design["flow"]["config"] = sys.argv[5]
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period
            clock["target_ns"] = period

with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
