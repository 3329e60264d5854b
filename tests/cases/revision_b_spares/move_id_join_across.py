#!/usr/bin/env python3
"""Deliberate bad input for the spare-cell check: revision B's netlist with the load of ID
stepping bit 1 joined to the tie-high cell of bit 2. move_id_join_across.py IN.v OUT.v"""

import re
import sys

text = open(sys.argv[1]).read()
source = r"\u_regs.g_revision[1].u_bit.high "
target = r"\u_regs.g_revision[2].u_bit.high "

# The load is the pin on bit 1's tie-high net that is not the tie cell's own output.
for found in re.finditer(r"\.(\w+)\(" + re.escape(source) + r"\)", text):
    if found.group(1) != "L_HI":
        text = text[:found.start()] + f".{found.group(1)}({target})" + text[found.end():]
        print(f"moved pin {found.group(1)} of ID stepping bit 1 to bit 2's tie-high net")
        break
else:
    raise SystemExit("bit 1 of the ID stepping has no load on its tie-high cell")
open(sys.argv[2], "w").write(text)
