"""Copies a model with the setup arc of one input pin lowered by a given time.

optimistic_arc.py IN.lib OUT.lib PIN NS
"""
import re
import sys

source, target, pin, lower = sys.argv[1:5]
text = open(source).read()
start = text.index(f'pin("{pin}") {{')
kind = text.index("timing_type : setup_rising;", start)
group = text.rindex("timing() {", start, kind)
end = text.index("\n      }", kind)
arc = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda match: f"{float(match.group(0)) - float(lower):.5f}",
             text[kind:end])
with open(target, "w") as out:
    out.write(text[:kind] + arc + text[end:])
print(f"optimistic_arc: setup arc of {pin} lowered by {lower} ns")
