#!/usr/bin/env python3
"""Deliberate bad input for revision C's spare-cell check: C's netlist with the select of
B's chroma lookup inverter moved to C's reset net. rewire_b_spare.py IN.v OUT.v"""

import re
import sys

text = open(sys.argv[1]).read()
for cell in re.finditer(r"sg13g2_inv_1 (spare_\d+_inv) \(.*?\);", text, re.S):
    if "eco_chroma_select_n" in cell.group(0):
        moved = re.sub(r"\.A\([^)]*\)", ".A(eco_c_cfg_reset_in_n)", cell.group(0))
        open(sys.argv[2], "w").write(text[:cell.start()] + moved + text[cell.end():])
        print(f"moved the input of {cell.group(1)} to eco_c_cfg_reset_in_n")
        break
else:
    raise SystemExit("B's chroma select inverter was not found")
