#!/usr/bin/env python3
"""Write the wide-search derivative's design description from revision A's: design.json SOURCE_DIR OUT FLOW_CONFIG"""

import json
import os
import sys

source, source_dir, out, flow_config = sys.argv[1:5]
with open(source) as file:
    design = json.load(file)

# RTL from the patched copy
files = [f"{source_dir}/{path}" if path.startswith("rtl/") else path for path in design["files"]]

# Wrappers that the patch adds go after the last memory wrapper
memory_dir = f"{source_dir}/rtl/mem"
added = sorted(
    f"{memory_dir}/{name}"
    for name in os.listdir(memory_dir)
    if name.endswith(".sv") and f"{memory_dir}/{name}" not in files
)
last_memory = max(index for index, path in enumerate(files) if path.startswith(f"{memory_dir}/"))
design["files"] = files[: last_memory + 1] + added + files[last_memory + 1 :]

# Macros of the window banks
for macro in ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]:
    if macro not in design["macros"]:
        design["macros"].append(macro)

# Every bench run takes revision B's model with the wide range
design["bench"]["plusargs"] = [f"{run} +revision_b +wide_search" for run in design["bench"]["plusargs"]]

design["flow"]["config"] = flow_config

with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
