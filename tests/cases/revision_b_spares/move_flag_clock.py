#!/usr/bin/env python3
"""Deliberate bad input for the spare-cell check: revision B's netlist with the sticky
flag's spare flop moved to another clock leaf. move_flag_clock.py IN.v OUT.v"""

import re
import sys

text = open(sys.argv[1]).read()
for cell in re.finditer(r"sg13g2_sdfrbp_1 (spare_\d+_flop) \(.*?\);", text, re.S):
    if ".D(eco_clamp_seen_next)" in cell.group(0):
        moved = re.sub(r"\.CLK\([^)]*\)", ".CLK(clknet_leaf_0_clk)", cell.group(0))
        open(sys.argv[2], "w").write(text[:cell.start()] + moved + text[cell.end():])
        print(f"moved the clock of {cell.group(1)}")
        break
else:
    raise SystemExit("the sticky flag's flop was not found")
