"""Copies a model without the hold arc of one input pin.

remove_arc.py IN.lib OUT.lib PIN
"""
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
start = text.index(f'pin("{pin}") {{')
kind = text.index("timing_type : hold_rising;", start)
group = text.rindex("timing() {", start, kind)
depth = 0
for end in range(group, len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
with open(target, "w") as out:
    out.write(text[:group] + text[end + 1:])
print(f"remove_arc: hold arc of {pin} removed")
