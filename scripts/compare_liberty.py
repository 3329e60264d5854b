"""Compares each port's worst slack around a Liberty model with the flat block's.

compare_liberty.py FLAT MODEL TOLERANCE_NS LABEL REPORT LIBERTY UNTIMED

UNTIMED names the ports (PORT, or PORT:max or PORT:min) that neither side may time.
"""
import re
import sys

flat_file, model_file, tolerance, label, report_file, liberty_file, untimed_ports = sys.argv[1:8]
allowed_untimed = set()
for name in untimed_ports.split():
    port, _, delay = name.partition(":")
    allowed_untimed.update({(port, delay)} if delay else {(port, "max"), (port, "min")})
tolerance = float(tolerance)
token = re.compile(r"\{([^}]*)\}|(\S+)")


def read_slacks(file_name):
    slacks = {}
    with open(file_name) as lines:
        for number, line in enumerate(lines, 1):
            fields = [braced or bare for braced, bare in token.findall(line)]
            if len(fields) != 4 or fields[1] not in ("max", "min"):
                sys.exit(f"compare_liberty: {file_name} line {number} not understood: {line.rstrip()}")
            port, delay, slack, endpoint = fields
            if slack != "none":
                try:
                    slack = float(slack)
                except ValueError:
                    sys.exit(f"compare_liberty: {file_name} line {number} has no slack: {line.rstrip()}")
            slacks[(port, delay)] = (slack, endpoint)
    if not slacks:
        sys.exit(f"compare_liberty: {file_name} holds no port")
    return slacks


# Capacitance range of each input pin of the model
ranges = {}
liberty = open(liberty_file).read()
for match in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : input;[^}]*?rise_capacitance_range \(([0-9.eE+-]+), ([0-9.eE+-]+)\)', liberty):
    ranges[match.group(1)] = (float(match.group(2)), float(match.group(3)))
if not ranges:
    sys.exit(f"compare_liberty: no input pin with a capacitance range in {liberty_file}")


def cause(port, delay):
    if port not in ranges:
        return "output"
    near, total = ranges[port]
    if delay == "min" and near < total:
        return f"early paths take the input's effective {1000 * near:.0f} of {1000 * total:.0f} fF"
    return f"the input's {1000 * total:.0f} fF taken whole at the pin"


flat = read_slacks(flat_file)
model = read_slacks(model_file)
faults = []
differences = []
untimed = []

# Arcs on one side only
for key in sorted(set(flat) | set(model)):
    port, delay = key
    if key not in model:
        faults.append(f"{port} {delay}: not a pin of the model")
        continue
    if key not in flat:
        faults.append(f"{port} {delay}: a pin of the model that the block lacks")
        continue
    flat_slack, flat_end = flat[key]
    model_slack, _ = model[key]
    if flat_slack == "none" and model_slack == "none":
        untimed.append(f"{port} {delay}")
        if key not in allowed_untimed:
            faults.append(f"{port} {delay}: timed on neither side")
    elif flat_slack == "none":
        faults.append(f"{port} {delay}: an arc in the model ({model_slack:.3f} ns) that the flat block lacks")
    elif model_slack == "none":
        faults.append(f"{port} {delay}: no arc in the model, flat slack {flat_slack:.3f} ns at {flat_end}")
    else:
        differences.append((model_slack - flat_slack, port, delay, flat_slack, model_slack, flat_end))

# Model against flat, positive when the model is optimistic
optimistic = [row for row in differences if row[0] > tolerance]
pessimistic = [row for row in differences if row[0] < -tolerance]
for row in optimistic:
    faults.append(f"{row[1]} {row[2]}: optimistic by {1000 * row[0]:.0f} ps (flat {row[3]:.3f}, model {row[4]:.3f}, at {row[5]})")

lines = []
if differences:
    worst_optimistic = max(differences)
    worst_pessimistic = min(differences)
    lines.append(f"{label}: {len(differences)} port checks compared, "
                 f"worst optimistic {1000 * worst_optimistic[0]:+.0f} ps ({worst_optimistic[1]} {worst_optimistic[2]}), "
                 f"worst pessimistic {1000 * worst_pessimistic[0]:+.0f} ps ({worst_pessimistic[1]} {worst_pessimistic[2]}), "
                 f"{len(untimed)} untimed on both sides")
else:
    faults.append("no port timed on both sides")
for row in pessimistic:
    lines.append(f"  pessimistic beyond {1000 * tolerance:.0f} ps: {row[1]} {row[2]} by {-1000 * row[0]:.0f} ps "
                 f"(flat {row[3]:.3f}, model {row[4]:.3f}, at {row[5]}), {cause(row[1], row[2])}")
for fault in faults:
    lines.append(f"  FAIL {fault}")
if untimed:
    lines.append(f"  untimed on both sides: {' '.join(untimed)}")
lines.append(f"{label}: {'FAIL' if faults else 'PASS'}")

with open(report_file, "a") as report:
    report.write("\n".join(lines) + "\n")

# One row of the summary table
row = label.split() + [str(len(differences))]
if differences:
    row += [f"{1000 * worst_optimistic[0]:+.0f} ps {worst_optimistic[1]} {worst_optimistic[2]}",
            f"{1000 * worst_pessimistic[0]:+.0f} ps {worst_pessimistic[1]} {worst_pessimistic[2]}"]
else:
    row += ["-", "-"]
row += [str(len(pessimistic)), "FAIL" if faults else "PASS"]
with open(report_file + ".table", "a") as table:
    table.write("\t".join(row) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
