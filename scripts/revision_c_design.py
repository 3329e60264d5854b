#!/usr/bin/env python3
"""Write revision C's design description from revision B's: revision_c_design.py B.json B_SOURCES C_SOURCES OUT"""

import json
import sys

source, b_sources, c_sources, out = sys.argv[1:5]
with open(source) as file:
    design = json.load(file)

# The RTL comes from C's patched copy, and every bench run takes the revision C setting.
design["files"] = [f"{c_sources}/{path[len(b_sources) + 1:]}" if path.startswith(f"{b_sources}/") else path
                   for path in design["files"]]
if not any(path.startswith(f"{c_sources}/") for path in design["files"]):
    raise SystemExit(f"no source of {source} lies in {b_sources}")
design["bench"]["plusargs"] = [f"{run} +revision_c" for run in design["bench"]["plusargs"]]

with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
