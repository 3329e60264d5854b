#!/usr/bin/env python3
"""Check a LEF abstract against the routed layout: check_lef.py [--map MAP] [--tech TECH_LEF] LEF DEF GDS REPORT"""

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
NAME = r"[^\s;]+"


class Unparsed(Exception):
    pass


def to_units(text, scale, where):
    value = float(text) * scale
    if abs(value - round(value)) > 1e-6:
        raise Unparsed(f"{where}: {text} is off the {1 / scale:g} um grid")
    return int(round(value))


# Tech LEF layers in order, with their vias
def read_tech(path):
    layers = {}
    vias = {}
    kind = name = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if kind is None:
                if key in ("UNITS", "PROPERTYDEFINITIONS"):
                    kind = name = key
                elif key in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE") and len(words) >= 2:
                    kind, name = key, words[1]
                    if kind == "LAYER":
                        layers[name] = {}
                    elif kind == "VIA":
                        vias[name] = set()
            elif key == "END" and words[1:] == [name]:
                kind = name = None
            elif kind == "LAYER" and key in ("TYPE", "DIRECTION", "PITCH"):
                layers[name].setdefault(key.lower(), words[1])
            elif kind == "VIA" and key == "LAYER":
                vias[name].add(words[1])
    return layers, vias


# GDS layer numbers and the datatypes that carry metal
def read_map(path):
    metal = {}
    other = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME":
                other.setdefault(words[1].split("/")[0], set()).add((layer, datatype, "text"))
            elif {"NET", "PIN", "FILL"} & set(purposes):
                metal.setdefault(name, set()).add((layer, datatype))
            else:
                other.setdefault(name, set()).add((layer, datatype, purposes[0].lower()))
    return metal, other


# LEF abstract
def parse_lef(path, scale):
    lef = {"units": None, "macros": {}}
    stack = []
    macro = pin = port = None
    layer = None
    ended = False
    antenna = re.compile(rf"^(ANTENNA[A-Z]+) ({NUMBER})(?: LAYER ({NAME}))? ;$")
    rect = re.compile(rf"^RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;$")

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = " ".join(line.split("#", 1)[0].split())
            if not text:
                continue
            where = f"{path}:{number}"
            words = text.split()
            block = stack[-1] if stack else None
            if ended:
                raise Unparsed(f"{where}: text after END LIBRARY")

            def rectangle():
                found = rect.match(text)
                if not found or layer is None:
                    raise Unparsed(f"{where}: {text}")
                values = [to_units(value, scale, where) for value in found.groups()]
                if values[0] > values[2] or values[1] > values[3]:
                    raise Unparsed(f"{where}: corners out of order")
                return (layer, tuple(values))

            if block is None:
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and len(words) == 3 \
                        and words[2] == ";":
                    continue
                if text == "UNITS":
                    stack.append("UNITS")
                elif len(words) == 2 and words[0] == "MACRO":
                    if lef["units"] is None:
                        raise Unparsed(f"{where}: MACRO before UNITS")
                    macro = {"name": words[1], "pins": {}, "obstructions": [], "size": None, "origin": None,
                             "foreign": None, "class": None}
                    lef["macros"][words[1]] = macro
                    stack.append("MACRO")
                elif text == "END LIBRARY":
                    ended = True
                else:
                    raise Unparsed(f"{where}: {text}")
            elif block == "UNITS":
                if len(words) == 4 and words[:2] == ["DATABASE", "MICRONS"] and words[3] == ";":
                    lef["units"] = int(words[2])
                elif text == "END UNITS":
                    stack.pop()
                else:
                    raise Unparsed(f"{where}: {text}")
            elif block == "MACRO":
                if words[0] == "FOREIGN" and words[-1] == ";" and len(words) in (3, 5):
                    point = tuple(to_units(value, scale, where) for value in words[2:4]) if len(words) == 5 else (0, 0)
                    macro["foreign"] = (words[1], point)
                elif words[0] == "CLASS" and words[-1] == ";" and len(words) in (3, 4):
                    macro["class"] = " ".join(words[1:-1])
                elif words[0] == "ORIGIN" and len(words) == 4 and words[3] == ";":
                    macro["origin"] = tuple(to_units(value, scale, where) for value in words[1:3])
                elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                    macro["size"] = (to_units(words[1], scale, where), to_units(words[3], scale, where))
                elif words[0] == "SYMMETRY" and words[-1] == ";":
                    macro["symmetry"] = words[1:-1]
                elif len(words) == 2 and words[0] == "PIN":
                    if words[1] in macro["pins"]:
                        raise Unparsed(f"{where}: pin {words[1]} repeated")
                    pin = {"name": words[1], "direction": None, "use": None, "shape": None, "antenna": [],
                           "ports": []}
                    macro["pins"][words[1]] = pin
                    stack.append("PIN")
                elif text == "OBS":
                    layer = None
                    stack.append("OBS")
                elif len(words) == 2 and words[0] == "END" and words[1] == macro["name"]:
                    stack.pop()
                else:
                    raise Unparsed(f"{where}: {text}")
            elif block == "PIN":
                found = antenna.match(text)
                if words[0] == "DIRECTION" and words[-1] == ";" and len(words) in (3, 4):
                    pin["direction"] = " ".join(words[1:-1])
                elif words[0] in ("USE", "SHAPE") and len(words) == 3 and words[2] == ";":
                    pin[words[0].lower()] = words[1]
                elif found:
                    pin["antenna"].append((found.group(1), float(found.group(2)), found.group(3)))
                elif len(words) == 3 and words[0] == "ANTENNAMODEL" and words[2] == ";":
                    pin["antenna"].append(("ANTENNAMODEL", words[1], None))
                elif text == "PORT":
                    port = []
                    pin["ports"].append(port)
                    layer = None
                    stack.append("PORT")
                elif len(words) == 2 and words[0] == "END" and words[1] == pin["name"]:
                    stack.pop()
                else:
                    raise Unparsed(f"{where}: {text}")
            elif block in ("PORT", "OBS"):
                if len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                    layer = words[1]
                elif words[0] == "RECT":
                    shape = rectangle()
                    (port if block == "PORT" else macro["obstructions"]).append(shape)
                elif text == "END":
                    stack.pop()
                else:
                    raise Unparsed(f"{where}: {text}")

    if stack or not ended:
        raise Unparsed(f"{path}: ends inside {stack[-1] if stack else 'the library'} (no END LIBRARY)")
    return lef


# DEF of the routed layout
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
DEF_SKIPPED = ("NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS")


def point(words, index, where):
    if words[index] != "(" or words[index + 3] != ")":
        raise Unparsed(f"{where}: expected a point at word {index}: {' '.join(words[index:index + 4])}")
    return int(words[index + 1]), int(words[index + 2])


def statements(lines, section, path):
    words = []
    start = None
    for number, line in lines:
        parts = line.split()
        if not parts or parts[0].startswith("#"):
            continue
        if not words and parts == ["END", section]:
            return
        if not words:
            start = number
            if parts[0] != "-":
                raise Unparsed(f"{path}:{number}: {line.strip()}")
        words.extend(parts)
        if words[-1] == ";":
            yield f"{path}:{start}", words
            words = []
    raise Unparsed(f"{path}: no END {section}")


def parse_def_pin(words, where):
    pin = {"name": words[1], "net": None, "special": False, "direction": None, "use": None, "ports": []}
    shapes = []
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            raise Unparsed(f"{where}: pin {pin['name']}: {' '.join(words[index:index + 6])}")
        key = words[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[index]
            index += 1
        elif key == "PORT":
            if shapes:
                raise Unparsed(f"{where}: pin {pin['name']}: shapes of a port without a place")
        elif key == "LAYER":
            layer = words[index]
            if words[index + 1] != "(":
                raise Unparsed(f"{where}: pin {pin['name']}: LAYER {layer} {words[index + 1]}")
            first = point(words, index + 1, where)
            second = point(words, index + 5, where)
            shapes.append((layer, first + second))
            index += 9
        elif key in ("PLACED", "FIXED", "COVER"):
            origin = point(words, index, where)
            orientation = words[index + 4]
            if orientation not in ORIENTATIONS:
                raise Unparsed(f"{where}: pin {pin['name']}: orientation {orientation}")
            index += 5
            turn = ORIENTATIONS[orientation]
            port = []
            for layer, (x1, y1, x2, y2) in shapes:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [x + origin[0] for x, y in corners]
                ys = [y + origin[1] for x, y in corners]
                port.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pin["ports"].append(port)
            shapes = []
        else:
            raise Unparsed(f"{where}: pin {pin['name']}: + {key}")
    if shapes or not pin["ports"]:
        raise Unparsed(f"{where}: pin {pin['name']} has shapes without a place")
    return pin


def routing_layers(words, where):
    # Layers of the net's wires, patches and vias, by name
    wires = set()
    vias = set()
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 2
            wires_here = words[index - 1]
            points = 0
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    if end - index not in (3, 4):
                        raise Unparsed(f"{where}: point {' '.join(words[index:end + 1])}")
                    points += 1
                    index = end + 1
                elif word == "TAPER":
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        raise Unparsed(f"{where}: {' '.join(words[index:index + 7])}")
                    wires.add(wires_here)
                    index += 7
                elif word == "VIRTUAL":
                    index += 5
                elif re.match(r"^[A-Za-z_]", word):
                    vias.add(word)
                    index += 1
                else:
                    raise Unparsed(f"{where}: {word}")
            if points >= 2:
                wires.add(wires_here)
        else:
            raise Unparsed(f"{where}: {' '.join(words[index:index + 4])}")
    return wires, vias


def parse_def_net(words, where):
    net = {"name": words[1], "pins": [], "wires": set(), "vias": set()}
    index = 2
    while words[index] == "(":
        end = words.index(")", index)
        if end - index != 3:
            raise Unparsed(f"{where}: net {net['name']}: {' '.join(words[index:end + 1])}")
        if words[index + 1] == "PIN":
            net["pins"].append(words[index + 2])
        index = end + 1
    while words[index] != ";":
        if words[index] != "+":
            raise Unparsed(f"{where}: net {net['name']}: {' '.join(words[index:index + 4])}")
        key = words[index + 1]
        if key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            index += 3
        elif key in ("ROUTED", "FIXED", "COVER"):
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            wires, vias = routing_layers(words[index + 1:end], where)
            net["wires"] |= wires
            net["vias"] |= vias
            index = end
        else:
            raise Unparsed(f"{where}: net {net['name']}: + {key}")
    return net


def parse_def(path):
    design = {"units": None, "die": None, "pins": {}, "nets": {}, "vias": {}, "masters": Counter(), "skipped": []}
    counts = {}
    ended = False
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise Unparsed(f"{where}: text after END DESIGN")
            key = words[0]
            if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN") and len(words) == 3 and words[2] == ";":
                continue
            if key == "UNITS" and len(words) == 5 and words[1:3] == ["DISTANCE", "MICRONS"] and words[4] == ";":
                design["units"] = int(words[3])
            elif key == "DIEAREA" and words[-1] == ";":
                if len(words) != 10:
                    raise Unparsed(f"{where}: DIEAREA is not a rectangle of two points")
                design["die"] = point(words, 1, where) + point(words, 5, where)
            elif key in ("ROW", "TRACKS", "GCELLGRID") and words[-1] == ";":
                continue
            elif key in DEF_SKIPPED + ("VIAS", "COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                counts[key] = int(words[1])
                found = 0
                for where, statement in statements(lines, key, path):
                    found += 1
                    if key == "COMPONENTS":
                        design["masters"][statement[2]] += 1
                    elif key == "VIAS":
                        layers = set()
                        for index, word in enumerate(statement):
                            if word == "LAYERS":
                                layers.update(statement[index + 1:index + 4])
                            elif word in ("RECT", "POLYGON"):
                                layers.add(statement[index + 1])
                        if not layers:
                            raise Unparsed(f"{where}: via {statement[1]} without layers")
                        design["vias"][statement[1]] = layers
                    elif key == "PINS":
                        pin = parse_def_pin(statement, where)
                        if pin["name"] in design["pins"]:
                            raise Unparsed(f"{where}: pin {pin['name']} repeated")
                        design["pins"][pin["name"]] = pin
                    elif key == "NETS" and "PIN" in statement[:statement.index("+") if "+" in statement else None]:
                        net = parse_def_net(statement, where)
                        for name in net["pins"]:
                            design["nets"][name] = net
                if found != counts[key]:
                    raise Unparsed(f"{path}: {key} {counts[key]} announced, {found} found")
                if key in DEF_SKIPPED:
                    design["skipped"].append(key)
            elif words == ["END", "DESIGN"]:
                ended = True
            else:
                raise Unparsed(f"{where}: {line.strip()}")
    for key in ("PINS", "NETS", "COMPONENTS"):
        if key not in counts:
            raise Unparsed(f"{path}: no {key} section")
    if not ended or design["units"] is None or design["die"] is None:
        raise Unparsed(f"{path}: no END DESIGN, UNITS or DIEAREA")
    return design


# Checks
def microns(value, scale):
    return f"{value / scale:g}"


def box_text(rect, scale):
    return " ".join(microns(value, scale) for value in rect)


def check_outline(macro, design, top_name, scale):
    size = macro["size"]
    die = design["die"]
    origin = macro["origin"]
    faults = []
    if size is None:
        faults.append("the macro has no SIZE")
    elif die[:2] != (0, 0) or size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"SIZE {box_text(size, scale)} against DIEAREA {box_text(die, scale)}")
    if origin not in (None, (0, 0)):
        faults.append(f"ORIGIN {box_text(origin, scale)}")
    foreign = macro["foreign"]
    if foreign is None or foreign[0] != top_name or foreign[1] != (0, 0):
        faults.append(f"FOREIGN {foreign} against the GDS top cell {top_name} at 0 0")
    origin_text = "ORIGIN 0 0" if origin else "no ORIGIN (0 0 by default)"
    figures = f"SIZE {' by '.join(microns(value, scale) for value in size or ())} um, " \
              f"DIEAREA {box_text(die, scale)}, {origin_text}, FOREIGN {foreign[0] if foreign else 'none'}"
    return figures, faults


def pin_shapes(pin):
    return Counter(shape for port in pin["ports"] for shape in port)


def port_groups(pin):
    return sorted(tuple(sorted(port)) for port in pin["ports"])


def check_pins(macro, design, scale):
    lef_pins = macro["pins"]
    def_pins = design["pins"]
    faults = []
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF, not in the DEF")

    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        for key in ("direction", "use"):
            lef_value = lef_pin[key] or ("SIGNAL" if key == "use" else None)
            def_value = def_pin[key] or ("SIGNAL" if key == "use" else None)
            if lef_value != def_value:
                faults.append(f"{name}: {key} {lef_value} in the LEF, {def_value} in the DEF")
        lef_shapes = pin_shapes(lef_pin)
        def_shapes = pin_shapes(def_pin)
        shapes += sum(def_shapes.values())
        for layer, rect in sorted((lef_shapes - def_shapes).elements()):
            faults.append(f"{name}: {layer} ({box_text(rect, scale)}) in the LEF only")
        for layer, rect in sorted((def_shapes - lef_shapes).elements()):
            faults.append(f"{name}: {layer} ({box_text(rect, scale)}) in the DEF only")
        if lef_shapes == def_shapes and port_groups(lef_pin) != port_groups(def_pin):
            faults.append(f"{name}: {len(lef_pin['ports'])} ports in the LEF, {len(def_pin['ports'])} in the DEF, "
                          "grouped differently")

    supply = sum(1 for pin in def_pins.values() if pin["use"] in ("POWER", "GROUND"))
    figures = f"{len(def_pins)} DEF pins ({len(def_pins) - supply} signal, {supply} supply) against " \
              f"{len(lef_pins)} LEF pins, {shapes} DEF pin shapes compared"
    return figures, faults


def cut_layers(order, tech, low, high):
    start = order.index(low)
    end = order.index(high)
    return {name for name in order[start:end] if tech[name].get("type") == "CUT"}


def check_antenna(macro, design, tech, vias):
    order = list(tech)
    faults = []
    counts = Counter()
    for name, pin in sorted(macro["pins"].items()):
        if (pin["use"] or "SIGNAL") in ("POWER", "GROUND"):
            continue
        counts[pin["direction"]] += 1
        figures = {}
        for key, value, layer in pin["antenna"]:
            if layer is not None and layer not in tech:
                raise Unparsed(f"pin {name}: {key} on the unknown layer {layer}")
            figures.setdefault(key, {})[layer] = value
        if not pin["antenna"]:
            faults.append(f"{name}: no antenna figures")
            continue

        needed = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"],
                  "INOUT": ["ANTENNAGATEAREA", "ANTENNADIFFAREA"]}.get(pin["direction"])
        if needed is None:
            faults.append(f"{name}: direction {pin['direction']} has no antenna rule")
            continue
        for key in needed:
            if not any(value > 0 for value in figures.get(key, {}).values()):
                faults.append(f"{name}: {pin['direction'].lower()} without {key}")

        # The partial areas cover the net's metal from the pin's layer up.
        net = design["nets"].get(name)
        pin_layers = {layer for port in pin["ports"] for layer, rect in port}
        lowest = min(order.index(layer) for layer in pin_layers) if pin_layers else 0
        metal = set()
        if net:
            metal = set(net["wires"])
            for via in net["vias"]:
                if via not in vias:
                    raise Unparsed(f"net {net['name']}: via {via} is neither in the tech LEF nor in the DEF")
                metal |= {layer for layer in vias[via] if tech[layer].get("type") == "ROUTING"}
        metal = {layer for layer in metal if order.index(layer) >= lowest}
        cuts = cut_layers(order, tech, min(metal, key=order.index), max(metal, key=order.index)) if metal else set()
        for key, layers in (("ANTENNAPARTIALMETALAREA", metal), ("ANTENNAPARTIALMETALSIDEAREA", metal),
                            ("ANTENNAPARTIALCUTAREA", cuts)):
            found = figures.get(key, {})
            if set(found) != layers or any(value <= 0 for value in found.values()):
                faults.append(f"{name}: {key} on {' '.join(sorted(map(str, found))) or 'no layer'}, "
                              f"the net's wiring needs {' '.join(sorted(layers)) or 'none'}")
    text = ", ".join(f"{count} {direction.lower()}" for direction, count in sorted(counts.items()))
    return f"{sum(counts.values())} signal pins ({text}), partial areas against the DEF nets' wiring", faults


def layer_region(rects, factor):
    region = db.Region()
    for rect in rects:
        region.insert(db.Box(*(value * factor for value in rect)))
    return region


def check_obstructions(macro, layout, top, metal, factor, scale):
    lines = []
    faults = []
    total = 0
    for name in OBSTRUCTION_LAYERS:
        indexes = [layout.find_layer(number, datatype) for number, datatype in sorted(metal[name])]
        indexes = [index for index in indexes if index is not None]
        pins = [rect for pin in macro["pins"].values() for port in pin["ports"] for layer, rect in port
                if layer == name]
        obstructions = [rect for layer, rect in macro["obstructions"] if layer == name]
        cover = layer_region(pins + obstructions, factor)

        frame = top.bbox()
        for index in indexes:
            frame += top.bbox(index)
        open_area = db.Region(frame.enlarged(1, 1)) - cover

        shapes = 0
        drawn = db.Region()
        for index in indexes:
            shapes += db.Region(top.begin_shapes_rec(index)).count()
            if not open_area.is_empty():
                drawn += db.Region(db.RecursiveShapeIterator(layout, top, index, open_area, False))
        total += shapes
        uncovered = (drawn & open_area).merged()
        area = uncovered.area() * layout.dbu * layout.dbu
        lines.append(f"{name} {area:.3f}")
        if not uncovered.is_empty():
            examples = sorted(uncovered.each(), key=lambda polygon: -polygon.area())[:3]
            faults.append(f"{name}: {area:.3f} um2 of {shapes} shapes outside pins and obstructions, "
                          f"{uncovered.count()} pieces, e.g. at " +
                          ", ".join(f"({box_text(tuple(value / factor for value in (b.left, b.bottom, b.right, b.top)), scale)})"
                                    for b in (polygon.bbox() for polygon in examples)))
    return f"uncovered area in um2: {', '.join(lines)}; {total} drawn shapes compared", faults


def check_components(design, layout, top):
    faults = []
    top_index = top.cell_index()
    for master, count in sorted(design["masters"].items()):
        cell = layout.cell(master)
        if cell is None or cell.bbox().empty():
            faults.append(f"{master}: {count} in the DEF, {'empty' if cell else 'no cell'} in the GDS")
            continue
        placed = sum(parent.child_inst().size() for parent in cell.each_parent_inst()
                     if parent.parent_cell_index() == top_index)
        if placed != count:
            faults.append(f"{master}: {count} in the DEF, {placed} in the GDS")
    return f"{sum(design['masters'].values())} DEF components of {len(design['masters'])} masters", faults


def check_chip_layer(macro, layout, top, metal):
    pins = sum(1 for pin in macro["pins"].values() for port in pin["ports"] for layer, rect in port
               if layer == CHIP_LAYER)
    obstructions = sum(1 for layer, rect in macro["obstructions"] if layer == CHIP_LAYER)
    drawn = 0
    for number, datatype in sorted(metal[CHIP_LAYER]):
        index = layout.find_layer(number, datatype)
        if index is not None:
            drawn += db.Region(top.begin_shapes_rec(index)).count()
    faults = []
    if pins or obstructions:
        faults.append(f"the LEF has {pins} pin shapes and {obstructions} obstructions on {CHIP_LAYER}")
    if drawn:
        faults.append(f"the GDS draws {drawn} shapes on {CHIP_LAYER}")
    return f"{CHIP_LAYER}: {pins} LEF pin shapes, {obstructions} obstructions, {drawn} GDS shapes", faults


def pins_inside_obstructions(macro):
    regions = {}
    for layer, rect in macro["obstructions"]:
        regions.setdefault(layer, db.Region()).insert(db.Box(*rect))
    inside = 0
    for pin in macro["pins"].values():
        shapes = [(layer, rect) for port in pin["ports"] for layer, rect in port]
        if shapes and all(layer in regions and db.Region(db.Box(*rect)).inside(regions[layer]).count() == 1
                          for layer, rect in shapes):
            inside += 1
    return inside


def datatypes_text(layout, metal, other):
    numbers = {number: name for name in OBSTRUCTION_LAYERS + [CHIP_LAYER] for number, datatype in metal[name]}
    taken = sorted({datatype for name in numbers.values() for number, datatype in metal[name]})
    left = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers and (info.layer, info.datatype) not in metal[numbers[info.layer]]:
            kind = [entry[2] for entry in other.get(numbers[info.layer], ()) if entry[:2] == (info.layer, info.datatype)]
            left.append(f"{info.layer}/{info.datatype} ({kind[0] if kind else 'not in the map'})")
    return f"GDS datatypes taken as metal: {', '.join(map(str, taken))}; left out: {', '.join(sorted(left)) or 'none'}"


def run(args, report):
    started = time.time()
    for path in (args.lef, args.def_file, args.gds, args.map, args.tech):
        if not os.path.isfile(path):
            raise Unparsed(f"{path}: no such file")
    tech, tech_vias = read_tech(args.tech)
    metal, other = read_map(args.map)
    for name in OBSTRUCTION_LAYERS + [CHIP_LAYER]:
        if name not in metal or name not in tech:
            raise Unparsed(f"{name} is missing from the layer map or the tech LEF")
    design = parse_def(args.def_file)
    scale = design["units"]
    lef = parse_lef(args.lef, scale)
    if len(lef["macros"]) != 1:
        raise Unparsed(f"{args.lef}: {len(lef['macros'])} macros, one expected")
    macro = next(iter(lef["macros"].values()))

    for where, layers in ((args.lef, [layer for pin in macro["pins"].values() for port in pin["ports"]
                                      for layer, rect in port] + [layer for layer, rect in macro["obstructions"]]),
                          (args.def_file, [layer for pin in design["pins"].values() for port in pin["ports"]
                                           for layer, rect in port])):
        unknown = sorted(set(layers) - set(tech))
        if unknown:
            raise Unparsed(f"{where}: layers not in the tech LEF: {' '.join(unknown)}")
    vias = dict(design["vias"])
    for name, layers in tech_vias.items():
        vias.setdefault(name, layers)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    factor = 1 / layout.dbu / scale
    if abs(factor - round(factor)) > 1e-9 or round(factor) < 1:
        raise Unparsed(f"{args.gds}: database unit {layout.dbu} um is not a divisor of the DEF's 1/{scale} um")
    factor = int(round(factor))

    report.append(f"LEF {args.lef}, DEF {args.def_file}, GDS {args.gds}")
    report.append(f"DEF sections not read: {' '.join(design['skipped'])}; {datatypes_text(layout, metal, other)}")
    failed = False
    for label, (figures, faults) in (
            ("outline", check_outline(macro, design, top.name, scale)),
            ("pins", check_pins(macro, design, scale)),
            ("components", check_components(design, layout, top)),
            ("obstructions", check_obstructions(macro, layout, top, metal, factor, scale)),
            ("top metal", check_chip_layer(macro, layout, top, metal)),
            ("antenna", check_antenna(macro, design, tech, vias))):
        report.append(f"{label}: {'FAIL' if faults else 'PASS'}, {figures}")
        report.extend(f"  {fault}" for fault in faults[:8])
        if len(faults) > 8:
            report.append(f"  and {len(faults) - 8} more")
        failed = failed or bool(faults)

    inside = pins_inside_obstructions(macro)
    report.append(f"note: {inside} of {len(macro['pins'])} pins lie wholly inside an obstruction of their own layer")
    print(f"checked in {time.time() - started:.1f} s")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Check a LEF abstract against the routed DEF and GDS.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("gds")
    parser.add_argument("report")
    parser.add_argument("--map", default=os.path.join(PLATFORM, "sg13g2.map"), help="GDS layer map")
    parser.add_argument("--tech", default=os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), help="tech LEF")
    args = parser.parse_args()

    report = []
    try:
        passed = run(args, report)
    except Unparsed as error:
        report.append(f"error: {error}")
        passed = False
    except Exception as error:
        report.append(f"error: the check stopped on {type(error).__name__}: {error}")
        passed = False
    report.append(f"check-lef: {'PASS' if passed else 'FAIL'}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
