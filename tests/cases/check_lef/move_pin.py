#!/usr/bin/env python3
"""Bad input for the LEF check: a copy of an abstract with one signal pin moved by one track. move_pin.py IN.lef OUT.lef TECH.lef [PIN]"""

import re
import sys

source, target, tech_path = sys.argv[1:4]
wanted = sys.argv[4] if len(sys.argv) > 4 else None
text = open(source).read()
tech = open(tech_path).read()

# First signal pin, or the one named
for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    name, body = found.group(1), found.group(2)
    if (wanted is None and "USE SIGNAL ;" in body) or name == wanted:
        break
else:
    raise SystemExit("no such signal pin")
shape = re.search(r"LAYER (\S+) ;\s+RECT +(\S+) (\S+) (\S+) (\S+) ;", body)
if not shape:
    raise SystemExit(f"pin {name} has no rectangle")
layer = shape.group(1)

# One track across the layer's routing direction
rule = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}", tech, re.M | re.S)
direction = re.search(r"DIRECTION\s+(\w+)", rule.group(1)).group(1)
pitch = float(re.search(r"PITCH\s+([\d.]+)", rule.group(1)).group(1))
x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
if direction == "VERTICAL":
    x1, x2 = x1 + pitch, x2 + pitch
else:
    y1, y2 = y1 + pitch, y2 + pitch
moved = "RECT  " + " ".join(f"{round(value, 3):g}" for value in (x1, y1, x2, y2)) + " ;"
start = found.start(2) + shape.start()
old = shape.group(0)
new = old[:old.index("RECT")] + moved
open(target, "w").write(text[:start] + new + text[start + len(old):])
print(f"moved pin {name} on {layer} by {pitch} um, one {direction.lower()} track, to {moved}")
