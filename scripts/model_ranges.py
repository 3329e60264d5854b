"""Sets the low end of each input pin's capacitance range to its net's effective capacitance.

model_ranges.py MODEL DRIVES OUT

The model gives an input the whole capacitance of its net, where a driver sees the far
part of the wire behind the wire's resistance and so switches sooner. DRIVES holds the
drive delays of the kit's strongest buffer into the extracted net and into lumped loads.
The lumped load with the extracted net's delay is the effective capacitance, and early
paths take it, so that hold at the chip stays on the safe side for any driver.
"""
import collections
import re
import sys

model_file, drives_file, out_file = sys.argv[1:4]
token = re.compile(r"\{([^}]*)\}|(\S+)")


def fail(message):
    sys.exit(f"model_ranges: {message}")


# Drive delays by port
pins = {}
lumped = collections.defaultdict(list)
extracted = {}
with open(drives_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = [braced or bare for braced, bare in token.findall(line)]
        try:
            if fields[0] == "pins" and len(fields) == 3:
                pins[fields[1]] = float(fields[2])
            elif fields[0].startswith("lumped ") and len(fields) == 4:
                load = float(fields[0].split()[1])
                lumped[fields[1]].append((load, min(float(fields[2]), float(fields[3]))))
            elif fields[0] == "extracted" and len(fields) == 4:
                extracted[fields[1]] = min(float(fields[2]), float(fields[3]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{drives_file} line {number} not understood: {line.rstrip()}")
if not extracted or set(extracted) != set(pins) or set(lumped) != set(pins):
    fail(f"{drives_file} does not give every input its pins, lumped and extracted delays")


def effective_capacitance(port):
    delay = extracted[port]
    points = sorted(lumped[port])
    for (low_load, low_delay), (high_load, high_delay) in zip(points, points[1:]):
        if low_delay <= delay <= high_delay and high_delay > low_delay:
            load = low_load + (delay - low_delay) / (high_delay - low_delay) * (high_load - low_load)
            return pins[port] + load
    fail(f"the drive delay into {port} ({delay} ns) lies outside the lumped loads' delays")


text = open(model_file).read()
lowest = None
for port in sorted(pins):
    capacitance = effective_capacitance(port)
    start = text.find(f'pin("{port}") {{')
    if start < 0:
        fail(f"input {port} is not a pin of {model_file}")
    end = text.find("\n    }", start)
    timing = text.find("timing()", start)
    if 0 <= timing < end:
        end = timing
    head = text[start:end]
    total = float(re.search(r"\bcapacitance : ([0-9.eE+-]+);", head).group(1))
    changed, count = re.subn(
        r"(rise|fall)_capacitance_range \(([0-9.eE+-]+), ([0-9.eE+-]+)\)",
        lambda match: f"{match.group(1)}_capacitance_range "
                      f"({min(capacitance, float(match.group(2))):.6f}, {match.group(3)})",
        head)
    if count != 2:
        fail(f"pin {port} has {count} capacitance ranges, not 2")
    text = text[:start] + changed + text[end:]
    share = capacitance / total
    if lowest is None or share < lowest[0]:
        lowest = (share, port, capacitance, total)

with open(out_file, "w") as out:
    out.write(text)
print(f"model_ranges: {len(pins)} inputs, lowest share {lowest[0]:.2f} "
      f"at {lowest[1]} ({1000 * lowest[2]:.1f} of {1000 * lowest[3]:.1f} fF)")
