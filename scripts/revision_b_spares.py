#!/usr/bin/env python3
"""Spare cells of revision B against revision A, and the spare-cell map.

revision_b_spares.py A.v B.v B.def MAP.csv

Fails unless each change uses at most 30 spare gates, the sticky flag is one spare flop
that keeps its clock, reset and scan connections, every other changed cell only had an
input moved to a net of the change, and the ID stepping change uses no spare cell and
only moves loads between the two tie nets of one bit.
"""

import re
import sys

GATE_LIMIT = 30
CHANGES = {
    "chroma lookup at the larger index": re.compile(r"^eco_chroma_"),
    "sticky clamp flag": re.compile(r"^eco_(clamp|read)_"),
    "ID stepping": re.compile(r"^u_regs\.g_revision\[\d\]\.u_bit\.(high|low)$"),
}
# Changes made in metal alone, with no spare cell
JOIN_CHANGES = ("ID stepping",)
STEPPING_BIT = re.compile(r"^u_regs\.g_revision\[(\d)\]\.u_bit\.(high|low)$")
HELD_FLOP_PINS = ("CLK", "RESET_B", "SCD", "SCE")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def read_netlist(path):
    cells = {}
    with open(path) as file:
        text = file.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise SystemExit(f"FAIL: no instance read from {path}")
    return cells


def read_places(path):
    places = {}
    units = 1000
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and found.group(1).startswith("spare_"):
                places[found.group(1)] = (float(found.group(3)) / units, float(found.group(4)) / units)
    return places


def change_of(pins):
    found = set()
    for net in pins.values():
        for change, pattern in CHANGES.items():
            if pattern.match(net):
                found.add(change)
    return found


def main():
    netlist_a, netlist_b, def_b, map_path = sys.argv[1:5]
    cells_a = read_netlist(netlist_a)
    cells_b = read_netlist(netlist_b)
    places = read_places(def_b)
    errors = []

    spares = sorted(name for name in cells_b if name.startswith("spare_"))
    if not spares:
        errors.append("revision B has no spare cells")
    uses = {}
    gates = {change: 0 for change in CHANGES}
    flops = {change: [] for change in CHANGES}
    joins = {change: 0 for change in CHANGES}

    for name in sorted(set(cells_a) | set(cells_b)):
        if name not in cells_a or name not in cells_b:
            errors.append(f"{name} is in one revision only")
            continue
        master_a, pins_a = cells_a[name]
        master_b, pins_b = cells_b[name]
        if master_a != master_b:
            errors.append(f"{name} changed from {master_a} to {master_b}")
            continue
        moved = {pin for pin in set(pins_a) | set(pins_b) if pins_a.get(pin) != pins_b.get(pin)}
        if not moved:
            continue
        changes = change_of({pin: pins_b.get(pin, "") for pin in moved})
        if len(changes) != 1:
            errors.append(f"{name}: pins {', '.join(sorted(moved))} moved to nets of {len(changes)} changes")
            continue
        change = changes.pop()
        if not name.startswith("spare_"):
            # A cell of revision A may only take a net of the change on an input.
            wrong = [pin for pin in moved if not CHANGES[change].match(pins_b.get(pin, ""))]
            if wrong:
                errors.append(f"{name}: pins {', '.join(sorted(wrong))} moved to other nets")
            if change in JOIN_CHANGES:
                for pin in moved:
                    before = STEPPING_BIT.match(pins_a.get(pin, ""))
                    after = STEPPING_BIT.match(pins_b.get(pin, ""))
                    if not before or not after or before.group(1) != after.group(1):
                        errors.append(f"{name}: pin {pin} moved from {pins_a.get(pin)} to {pins_b.get(pin)}, "
                                      "not to the other tie cell of its bit")
                    joins[change] += 1
            continue
        uses[name] = change
        if "CLK" in pins_b:
            flops[change].append(name)
            for pin in HELD_FLOP_PINS:
                if pins_a.get(pin) != pins_b.get(pin):
                    errors.append(f"spare flop {name} moved its {pin} from {pins_a.get(pin)} to {pins_b.get(pin)}")
        else:
            gates[change] += 1

    for change in CHANGES:
        print(f"{change}: {gates[change]} spare gates, {len(flops[change])} spare flops, {joins[change]} joins moved")
        if change in JOIN_CHANGES:
            if gates[change] or flops[change]:
                errors.append(f"{change} uses spare cells, but is made in metal alone")
            if joins[change] == 0:
                errors.append(f"{change} moves no join")
            continue
        if gates[change] == 0:
            errors.append(f"{change} uses no spare gate")
        if gates[change] > GATE_LIMIT:
            errors.append(f"{change} uses {gates[change]} spare gates, more than {GATE_LIMIT}")
    if len(flops["sticky clamp flag"]) != 1 or flops["chroma lookup at the larger index"]:
        errors.append("the sticky clamp flag must be the only spare flop in use")

    with open(map_path, "w") as file:
        file.write("instance,cell,x_um,y_um,revision_b_use\n")
        for name in spares:
            if name not in places:
                errors.append(f"{name} has no place in {def_b}")
                continue
            x, y = places[name]
            free = "tie cell" if cells_b[name][0].startswith("sg13g2_tie") else "free"
            file.write(f"{name},{cells_b[name][0]},{x:.2f},{y:.2f},{uses.get(name, free)}\n")
    ties = sum(1 for name in spares if cells_b[name][0].startswith("sg13g2_tie"))
    print(f"spare-cell map: {len(spares) - ties} spare gates and flops, {len(uses)} in use, "
          f"and their {ties} tie cells, written to {map_path}")

    for error in errors:
        print(f"error: {error}")
    if errors:
        print("FAIL: revision B's spare-cell use misses its rules")
        return 1
    print("PASS: revision B's spare-cell use meets its rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
