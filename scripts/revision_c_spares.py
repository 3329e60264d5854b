#!/usr/bin/env python3
"""Spare cells of revision C against revisions B and A, and the spare-cell map.

revision_c_spares.py A.v B.v C.v C.def MAP.csv

Fails unless every instance of A is in B and C with the same cell, the spares that B uses
keep B's connections in C, C uses at most 30 spare gates and no spare flop, the reset
change moves only the D input of the cfg_clk synchronizer's first stage to a buffered copy
of rst_n, and the ID stepping change only moves loads between the two tie nets of one bit.
"""

import re
import sys

GATE_LIMIT = 30
RESET_CHANGE = "cfg_clk side reset by either reset"
RESET_PIN = ("u_cfg_reset_sync.stage1_q$_DFF_PN0_", "D")
CHANGES = {
    RESET_CHANGE: re.compile(r"^eco_c_"),
    "ID stepping": re.compile(r"^u_regs\.g_revision\[\d\]\.u_bit\.(high|low)$"),
}
JOIN_CHANGES = ("ID stepping",)
STEPPING_BIT = re.compile(r"^u_regs\.g_revision\[(\d)\]\.u_bit\.(high|low)$")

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
    units = None
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and found.group(1).startswith("spare_"):
                places[found.group(1)] = (int(found.group(3)), int(found.group(4)))
    if units is None:
        raise SystemExit(f"FAIL: {path} gives no distance units")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def carries_port(cells, net, port):
    """True where net is the port or a copy of it through buffers."""
    drivers = {pins.get("X"): pins.get("A") for master, pins in cells.values() if master.startswith("sg13g2_buf_")}
    for _ in range(8):
        if net == port:
            return True
        if net not in drivers:
            return False
        net = drivers[net]
    return False


def moved_pins(before, after):
    return {pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin)}


def main():
    netlist_a, netlist_b, netlist_c, def_c, map_path = sys.argv[1:6]
    cells_a = read_netlist(netlist_a)
    cells_b = read_netlist(netlist_b)
    cells_c = read_netlist(netlist_c)
    places = read_places(def_c)
    errors = []

    names = set(cells_a) | set(cells_b) | set(cells_c)
    for name in sorted(names):
        masters = {cells[name][0] for cells in (cells_a, cells_b, cells_c) if name in cells}
        if not all(name in cells for cells in (cells_a, cells_b, cells_c)):
            errors.append(f"{name} is not in all three revisions")
        elif len(masters) != 1:
            errors.append(f"{name} is {', '.join(sorted(masters))} in the three revisions")

    spares = sorted(name for name in cells_a if name.startswith("spare_"))
    if not spares:
        errors.append("revision A has no spare cells")

    # B's use: the spares whose pins differ between A and B, which C must leave as B has them
    uses_b = {}
    for name in spares:
        if name in cells_b and moved_pins(cells_a[name][1], cells_b[name][1]):
            uses_b[name] = "in use"
            if name in cells_c and moved_pins(cells_b[name][1], cells_c[name][1]):
                errors.append(f"{name}, in use in B, changed its connections in C")

    # C's use against B
    uses_c = {}
    gates = {change: 0 for change in CHANGES}
    flops = {change: 0 for change in CHANGES}
    joins = {change: 0 for change in CHANGES}
    for name in sorted(set(cells_b) & set(cells_c)):
        pins_b = cells_b[name][1]
        pins_c = cells_c[name][1]
        moved = moved_pins(pins_b, pins_c)
        if not moved or name in uses_b:
            continue
        if (name, ",".join(sorted(moved))) == (RESET_PIN[0], RESET_PIN[1]):
            if carries_port(cells_c, pins_c.get("D"), "rst_n"):
                joins[RESET_CHANGE] += 1
            else:
                errors.append(f"{name}: D moved to {pins_c.get('D')}, which is no copy of rst_n")
            continue
        changes = {change for pin in moved for change, pattern in CHANGES.items()
                   if pattern.match(pins_c.get(pin, ""))}
        if len(changes) != 1:
            errors.append(f"{name}: pins {', '.join(sorted(moved))} moved to nets of {len(changes)} changes")
            continue
        change = changes.pop()
        if not name.startswith("spare_"):
            wrong = [pin for pin in moved if not CHANGES[change].match(pins_c.get(pin, ""))]
            if wrong:
                errors.append(f"{name}: pins {', '.join(sorted(wrong))} moved to other nets")
            if change in JOIN_CHANGES:
                for pin in moved:
                    before = STEPPING_BIT.match(pins_b.get(pin, ""))
                    after = STEPPING_BIT.match(pins_c.get(pin, ""))
                    if not before or not after or before.group(1) != after.group(1):
                        errors.append(f"{name}: pin {pin} moved from {pins_b.get(pin)} to {pins_c.get(pin)}, "
                                      "not to the other tie cell of its bit")
                    joins[change] += 1
            continue
        uses_c[name] = change
        if "CLK" in pins_c:
            flops[change] += 1
        else:
            gates[change] += 1

    for change in CHANGES:
        print(f"{change}: {gates[change]} spare gates, {flops[change]} spare flops, {joins[change]} pins moved")
        if change in JOIN_CHANGES:
            if gates[change] or flops[change]:
                errors.append(f"{change} uses spare cells, but is made in metal alone")
            if joins[change] == 0:
                errors.append(f"{change} moves no join")
            continue
        if change == RESET_CHANGE and joins[change] != 1:
            errors.append(f"{change}: the synchronizer's first stage does not take rst_n")
        if gates[change] > GATE_LIMIT:
            errors.append(f"{change} uses {gates[change]} spare gates, more than {GATE_LIMIT}")
        if flops[change]:
            errors.append(f"{change} uses {flops[change]} spare flops, and needs none")
    tie_cells = sum(1 for name in spares if cells_a[name][0].startswith("sg13g2_tie"))
    print(f"spare gates and flops of A: {len(spares) - tie_cells}, in use in B: {len(uses_b)}, "
          f"added in C: {len(uses_c)}")

    with open(map_path, "w") as file:
        file.write("instance,cell,x_um,y_um,revision_b,revision_c\n")
        for name in spares:
            if name not in places:
                errors.append(f"{name} has no place in {def_c}")
                continue
            x, y = places[name]
            free = "tie cell" if cells_a[name][0].startswith("sg13g2_tie") else "free"
            in_b = uses_b.get(name, free)
            in_c = uses_c.get(name, "as in B" if name in uses_b else free)
            file.write(f"{name},{cells_a[name][0]},{x:.2f},{y:.2f},{in_b},{in_c}\n")
    ties = sum(1 for name in spares if cells_a[name][0].startswith("sg13g2_tie"))
    print(f"spare-cell map: {len(spares) - ties} spare gates and flops and their {ties} tie cells, "
          f"written to {map_path}")

    for error in errors:
        print(f"error: {error}")
    if errors:
        print("FAIL: revision C's spare-cell use misses its rules")
        return 1
    print("PASS: revision C's spare-cell use meets its rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
