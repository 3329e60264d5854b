#!/usr/bin/env python3
"""Write revision B's design description from revision A's: design.json SOURCE_DIR OUT"""

import json
import sys

source, source_dir, out = sys.argv[1:4]
with open(source) as file:
    design = json.load(file)

# The RTL comes from the patched copy, and every bench run takes the revision B model.
design["files"] = [f"{source_dir}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["plusargs"] = [f"{run} +revision_b" for run in design["bench"]["plusargs"]]

with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
