#!/usr/bin/env python3
"""Deliberate bad input for revision C's spare-cell check: C's netlist with the input of B's
chroma select inverter moved to the copy of rst_n that C's reset change takes.
rewire_b_spare.py IN.v OUT.v"""

import re
import sys

text = open(sys.argv[1]).read()
stage = re.search(r"\\u_cfg_reset_sync\.stage1_q\$_DFF_PN0_\s*\(.*?\.D\((\S+?)\)", text, re.S)
if not stage:
    raise SystemExit("the cfg_clk synchronizer's first stage was not found")
for cell in re.finditer(r"sg13g2_inv_1 (spare_\d+_inv) \(.*?\);", text, re.S):
    if "eco_chroma_select_n" in cell.group(0):
        moved = re.sub(r"\.A\([^)]*\)", f".A({stage.group(1)})", cell.group(0))
        open(sys.argv[2], "w").write(text[:cell.start()] + moved + text[cell.end():])
        print(f"moved the input of {cell.group(1)} to {stage.group(1)}")
        break
else:
    raise SystemExit("B's chroma select inverter was not found")
