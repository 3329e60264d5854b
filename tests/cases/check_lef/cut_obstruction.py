#!/usr/bin/env python3
"""Bad input for the LEF check: a copy of an abstract with a strip cut out of one layer's obstruction. cut_obstruction.py IN.lef OUT.lef [LAYER] [WIDTH_UM]"""

import re
import sys

source, target = sys.argv[1:3]
layer = sys.argv[3] if len(sys.argv) > 3 else "Metal2"
width = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0
lines = open(source).read().split("\n")

# Largest obstruction rectangle of the layer
if "  OBS" not in lines:
    raise SystemExit("no obstructions")
start = lines.index("  OBS")
current = None
largest = None
for number in range(start + 1, len(lines)):
    words = lines[number].split()
    if words == ["END"]:
        break
    if words[:1] == ["LAYER"]:
        current = words[1]
    elif words[:1] == ["RECT"] and current == layer:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        if largest is None or (x2 - x1) * (y2 - y1) > largest[1]:
            largest = (number, (x2 - x1) * (y2 - y1), x1, y1, x2, y2)
if largest is None:
    raise SystemExit(f"no {layer} obstruction")
number, area, x1, y1, x2, y2 = largest
if x2 - x1 <= width:
    raise SystemExit(f"the largest {layer} obstruction is narrower than {width} um")

# Cut across in x at its middle
middle = round((x1 + x2) / 2, 3)
left = round(middle - width / 2, 3)
right = round(middle + width / 2, 3)
indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
lines[number:number + 1] = [f"{indent}RECT  {x1:g} {y1:g} {left:g} {y2:g} ;", f"{indent}RECT  {right:g} {y1:g} {x2:g} {y2:g} ;"]
open(target, "w").write("\n".join(lines))
print(f"cut the {layer} obstruction ({x1:g} {y1:g} {x2:g} {y2:g}) open from x {left:g} to {right:g} um")
