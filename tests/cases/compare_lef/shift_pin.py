#!/usr/bin/env python3
"""Deliberate bad input for the LEF comparison: a copy of an abstract with the first pin
shape moved by one track. shift_pin.py IN.lef OUT.lef"""

import re
import sys

text = open(sys.argv[1]).read()
pin = text.find("PIN ")
found = re.compile(r"RECT +(-?[\d.]+) ").search(text, pin)
if pin < 0 or not found:
    raise SystemExit("no pin shape found")
moved = f"RECT {float(found.group(1)) + 0.48:.3f} "
open(sys.argv[2], "w").write(text[:found.start()] + moved + text[found.end():])
print(f"moved the first pin shape from x {found.group(1)} by 0.48 um")
