#!/usr/bin/env python3
"""Spare-cell map of a grade with no spare in use: spare_map.py NETLIST DEF MAP.csv"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PLACE = re.compile(r"\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"\s*UNITS DISTANCE MICRONS (\d+)")


def main():
    netlist, def_path, map_path = sys.argv[1:4]
    with open(netlist) as file:
        spares = {name.lstrip("\\"): master for master, name, _ in INSTANCE.findall(file.read())
                  if name.lstrip("\\").startswith("spare_")}
    places = {}
    units = 1000
    with open(def_path) as file:
        for line in file:
            found = UNITS.match(line)
            if found:
                units = int(found.group(1))
            found = PLACE.match(line)
            if found:
                places[found.group(1)] = (int(found.group(3)) / units, int(found.group(4)) / units)

    errors = []
    if not spares:
        errors.append(f"no spare cell in {netlist}")
    with open(map_path, "w") as file:
        file.write("instance,cell,x_um,y_um,use\n")
        for name in sorted(spares):
            if name not in places:
                errors.append(f"{name} has no place in {def_path}")
                continue
            x, y = places[name]
            use = "tie cell" if spares[name].startswith("sg13g2_tie") else "free"
            file.write(f"{name},{spares[name]},{x:.2f},{y:.2f},{use}\n")
    for error in errors:
        print(f"error: {error}")
    if errors:
        print("FAIL: spare-cell map incomplete")
        return 1
    ties = sum(1 for master in spares.values() if master.startswith("sg13g2_tie"))
    print(f"spare-cell map: {len(spares) - ties} spare gates and flops and their {ties} tie cells, "
          f"written to {map_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
