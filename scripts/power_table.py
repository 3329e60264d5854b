#!/usr/bin/env python3
"""Power of a sign-off run by group, unit and macro: power_table.py RUN_DIR [OUT.rst]"""

import collections
import re
import sys

run = sys.argv[1]
out = open(sys.argv[2], "w") if len(sys.argv) > 2 else sys.stdout

# Instance power, in watts
instances = []
with open(f"{run}/power/instances.tsv") as file:
    header = file.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power_table: unexpected header in {run}/power/instances.tsv: {header}")
    for line in file:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        instances.append((name, cell, float(internal), float(switching), float(leakage), float(total)))

# Groups as the sign-off run drew them
sequential = set()
clock = set()
with open(f"{run}/power/clocks.log") as file:
    for line in file:
        fields = line.split()
        if fields[:2] == ["GROUP", "sequential"]:
            sequential.add(fields[2])
        elif fields[:2] == ["GROUP", "clock"]:
            clock.add(fields[2])
if not sequential or not clock:
    sys.exit(f"power_table: no groups in {run}/power/clocks.log")

# Pin activity of the workload: transitions per second and the share of time high
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(f"{run}/activity/activity.tcl") as file:
    for line in file:
        match = pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
clock_rate = activity["clk"][0] / 2.0

UNITS = {
    "u_input": "input",
    "u_agen": "address generator",
    "u_wcache": "window cache",
    "u_interp": "interpolator",
    "u_match": "match",
    "u_blend": "blend",
    "u_noise": "noise estimator",
    "u_fill": "fill",
    "u_regs": "register file",
}


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "memories"
    if name in clock:
        return "clock network"
    if name in sequential:
        return "registers"
    return "combinational"


def unit_of(name):
    top = re.split(r"[./]", name)[0]
    if top in UNITS:
        return UNITS[top]
    if name.startswith("spare_"):
        return "spares"
    if name in clock:
        return "clock tree"
    return "top level"


def mw(value):
    return f"{value * 1e3:.2f}"


def table(title, columns, rows):
    widths = [max(len(str(row[i])) for row in [columns] + rows) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(f"{title}\n", file=out)
    print(rule, file=out)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(columns, widths)).rstrip(), file=out)
    print(rule, file=out)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip(), file=out)
    print(rule + "\n", file=out)


total = sum(item[5] for item in instances)
print(".. Written by scripts/power_table.py from a sign-off run's power and activity files.\n", file=out)

# By group
groups = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0, 0.0]) for name in
                                 ["memories", "registers", "clock network", "combinational"])
for name, cell, internal, switching, leakage, power in instances:
    entry = groups[group_of(name, cell)]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += power
rows = [[name, count, mw(internal), mw(switching), f"{leakage * 1e6:.1f}", mw(power), f"{power / total * 100:.1f}"]
        for name, (count, internal, switching, leakage, power) in groups.items()]
rows.append(["total", len(instances), mw(sum(g[1] for g in groups.values())), mw(sum(g[2] for g in groups.values())),
             f"{sum(g[3] for g in groups.values()) * 1e6:.1f}", mw(total), "100.0"])
table("By group", ["group", "instances", "internal mW", "switching mW", "leakage uW", "total mW", "share %"], rows)

# By unit
units = collections.defaultdict(lambda: collections.Counter())
for name, cell, internal, switching, leakage, power in instances:
    entry = units[unit_of(name)]
    entry["instances"] += 1
    entry[group_of(name, cell)] += power
    entry["total"] += power
order = list(UNITS.values()) + ["clock tree", "spares", "top level"]
rows = [[unit, units[unit]["instances"], mw(units[unit]["memories"]), mw(units[unit]["registers"]),
         mw(units[unit]["clock network"]), mw(units[unit]["combinational"]), mw(units[unit]["total"])]
        for unit in order if unit in units]
table("By unit", ["unit", "instances", "memories mW", "registers mW", "clock mW", "combinational mW", "total mW"], rows)

# By macro, with the share of cycles in which each port reads or writes
rows = []
for name, cell, internal, switching, leakage, power in sorted(instances):
    if not cell.startswith("RM_IHPSG13"):
        continue
    pin = name.replace("/", ".")
    rates = {}
    for port in "AB":
        enable = activity.get(f"{pin}.{port}_MEN")
        if enable is None:
            continue
        for access in ("REN", "WEN"):
            level = activity.get(f"{pin}.{port}_{access}")
            if level is None:
                sys.exit(f"power_table: no activity on {pin}.{port}_{access}")
            rates[access] = rates.get(access, 0.0) + min(enable[1], level[1])
    # A change of the read address toggles one bit at least, so the busiest bit bounds the
    # share of cycles with a new address from below and the sum over the bits from above.
    port = "B" if f"{pin}.B_ADDR[0]" in activity else "A"
    toggles = [activity[f"{pin}.{port}_ADDR[{bit}]"][0] / clock_rate for bit in range(8)]
    rows.append([name, cell.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""), mw(power),
                 f"{rates.get('REN', 0.0) * 100:.1f}", f"{rates.get('WEN', 0.0) * 100:.1f}",
                 f"{max(toggles) * 100:.1f} to {min(sum(toggles), 1.0) * 100:.1f}"])
table("By macro", ["macro", "type", "total mW", "read %", "write %", "new read address %"], rows)

print(f"Total {mw(total)} mW over {len(instances)} instances, clk at {clock_rate / 1e6:.1f} MHz.", file=out)
