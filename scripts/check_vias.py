#!/usr/bin/env python3
"""Via resistance of a handed-over database against the technology LEF, and its layout against the final one."""

import argparse
import os
import re
import struct
import sys

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
GDS_DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
GDS_ENDLIB = 0x0400
GDS_RECORDS = {0x0606: "STRNAME", 0x0800: "BOUNDARY", 0x0900: "PATH", 0x0A00: "SREF", 0x0B00: "AREF",
               0x0C00: "TEXT", 0x0D02: "LAYER", 0x0E02: "DATATYPE", 0x0F03: "WIDTH", 0x1003: "XY",
               0x1206: "SNAME", 0x1302: "COLROW", 0x1A01: "STRANS", 0x1C05: "ANGLE", 0x1B05: "MAG"}


class Unreadable(Exception):
    pass


def lef_cut_resistance(path):
    """Each cut layer's RESISTANCE, in the order of the LEF. Raises Unreadable on any line it can't read."""
    layers = {}
    block = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()

            # A layer block opens with "LAYER name" alone, while "LAYER name ;" names a layer
            # inside a via, a rule or a property definition.
            if words[0] == "LAYER" and words[-1] != ";":
                if block is not None or len(words) != 2:
                    raise Unreadable(f"{path} line {number}: {line}")
                block = {"name": words[1], "type": None, "resistance": [], "line": number}
                continue
            if block is None:
                continue

            if words[0] == "END":
                if words[1:] != [block["name"]]:
                    raise Unreadable(f"{path} line {number}: {line} (layer {block['name']} is open)")
                if block["type"] == "CUT":
                    if len(block["resistance"]) != 1:
                        raise Unreadable(f"{path}: cut layer {block['name']} (line {block['line']}) has "
                                         f"{len(block['resistance'])} RESISTANCE lines")
                    resistance_line, words_r = block["resistance"][0]
                    if len(words_r) != 3 or words_r[2] != ";" or not NUMBER.match(words_r[1]):
                        raise Unreadable(f"{path} line {resistance_line}: {' '.join(words_r)}")
                    if block["name"] in layers:
                        raise Unreadable(f"{path} line {block['line']}: layer {block['name']} defined twice")
                    layers[block["name"]] = float(words_r[1])
                block = None
            elif words[0] == "TYPE":
                if len(words) != 3 or words[2] != ";":
                    raise Unreadable(f"{path} line {number}: {line}")
                block["type"] = words[1]
            elif words[0] == "RESISTANCE":
                block["resistance"].append((number, words))
    if block is not None:
        raise Unreadable(f"{path}: layer {block['name']} (line {block['line']}) has no END")
    if not layers:
        raise Unreadable(f"{path}: no cut layer")
    return layers


def database_layers(path):
    """The router's layer list: name, type, resistance, capacitance and edge capacitance by line."""
    layers = {}
    with open(path) as listing:
        for number, raw in enumerate(listing, 1):
            words = raw.split()
            if len(words) != 5 or not all(NUMBER.match(word) for word in words[2:]) or words[0] in layers:
                raise Unreadable(f"{path} line {number}: {raw.strip()}")
            layers[words[0]] = (words[1], *(float(word) for word in words[2:]))
    if not layers:
        raise Unreadable(f"{path}: no layer")
    return layers


def same(a, b):
    return abs(a - b) <= 1e-9 * max(1.0, abs(a), abs(b))


def show(value):
    return "-" if value is None else f"{value:g}"


def compare_def(final_path, written_path):
    final = open(final_path, "rb").read()
    written = open(written_path, "rb").read()
    if final == written:
        return True, f"the DEF written from the database equals {final_path} byte for byte"

    # Leading comment lines name the program that wrote the file and may differ.
    def split_header(data):
        lines = data.split(b"\n")
        count = 0
        while count < len(lines) and lines[count].startswith(b"#"):
            count += 1
        return lines[:count], b"\n".join(lines[count:])

    final_header, final_body = split_header(final)
    written_header, written_body = split_header(written)
    if final_body == written_body:
        return True, (f"the DEF written from the database equals {final_path} byte for byte apart from the "
                      f"leading comment lines, {len(final_header)} in the final DEF and {len(written_header)} "
                      f"in the written one")
    final_lines = final_body.split(b"\n")
    written_lines = written_body.split(b"\n")
    for index, (a, b) in enumerate(zip(final_lines, written_lines)):
        if a != b:
            return False, (f"the DEF written from the database differs from {final_path}, first at line "
                           f"{index + 1 + len(final_header)} of the final DEF: {a[:100].decode(errors='replace').strip()} "
                           f"against {b[:100].decode(errors='replace').strip()}")
    return False, (f"the DEF written from the database has {len(written_lines)} lines after the comment lines "
                   f"against {len(final_lines)} in {final_path}")


def gds_masked(path):
    """The stream with the dates of its BGNLIB and BGNSTR records set to zero, and their count."""
    data = bytearray(open(path, "rb").read())
    position = 0
    dated = 0
    records = []
    while True:
        if position + 4 > len(data):
            raise Unreadable(f"{path}: the stream ends at byte {position} without ENDLIB")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or length % 2 or position + length > len(data):
            raise Unreadable(f"{path}: record of length {length} at byte {position}")
        if kind in GDS_DATED:
            if length != 28:
                raise Unreadable(f"{path}: {GDS_DATED[kind]} of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        records.append((position, kind))
        position += length
        if kind == GDS_ENDLIB:
            break
    if any(data[position:]):
        raise Unreadable(f"{path}: bytes other than padding after ENDLIB at byte {position}")
    return bytes(data), dated, records


def compare_gds(final_path, written_path):
    final, final_dated, final_records = gds_masked(final_path)
    written, written_dated, _ = gds_masked(written_path)
    if final == written:
        return True, (f"the GDS merged from that DEF equals {final_path} byte for byte apart from the dates "
                      f"of its {final_dated} BGNLIB and BGNSTR records")
    first = next((i for i, (a, b) in enumerate(zip(final, written)) if a != b), min(len(final), len(written)))
    record = max((index for index, (start, _) in enumerate(final_records) if start <= first), default=0)
    kind = final_records[record][1]
    return False, (f"the GDS merged from that DEF differs from {final_path} beyond the record dates, first at "
                   f"byte {first} in record {record} ({GDS_RECORDS.get(kind, f'type 0x{kind:04x}')}) "
                   f"({len(written)} against {len(final)} bytes, {written_dated} against {final_dated} dated records)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--database", required=True, help="the checked database, for the report")
    parser.add_argument("--final", required=True, help="the final database, for the report")
    parser.add_argument("--layers", required=True, help="layer list of the checked database")
    parser.add_argument("--final-layers", required=True, help="layer list of the final database")
    parser.add_argument("--def", dest="written_def", required=True, help="DEF written from the checked database")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--gds", required=True, help="GDS merged from that DEF")
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--session", nargs=3, action="append", default=[], metavar=("NAME", "STATUS", "LOG"),
                        help="a tool session that made an input, with its exit status and log")
    parser.add_argument("report")
    args = parser.parse_args()

    lines = [f"Database {args.database} against the technology LEF {args.tech} and the final database {args.final}"]
    verdicts = []

    def verdict(section, passed, text):
        verdicts.append(passed)
        lines.append(f"{section}: {'PASS' if passed else 'FAIL'}, {text}")

    # Sessions
    for name, status, log in args.session:
        if status == "0":
            continue
        verdict("session", False, f"{name} ended with status {status}, log {log}")
        if os.path.exists(log):
            print("".join(open(log, errors="replace").readlines()[-5:]), end="")
    if args.session and all(status == "0" for _, status, _ in args.session):
        verdict("sessions", True, ", ".join(name for name, _, _ in args.session) + " ended with status 0")

    lef = database = final = None
    try:
        lef = lef_cut_resistance(args.tech)
    except (Unreadable, OSError) as error:
        verdict("lef", False, f"not read: {error}")
    for label, path in (("database", args.layers), ("final", args.final_layers)):
        try:
            listing = database_layers(path)
        except (Unreadable, OSError) as error:
            verdict(label, False, f"no layer list from the router: {error}")
            continue
        if label == "database":
            database = listing
        else:
            final = listing

    # Cut layers against the LEF
    if lef is not None and database is not None:
        cuts = [name for name, values in database.items() if values[0] == "CUT"]
        names = list(lef) + [name for name in cuts if name not in lef]
        rows = [("layer", "LEF", "final", "database", "verdict")]
        wrong = []
        for name in names:
            lef_value = lef.get(name)
            values = database.get(name)
            database_value = values[1] if values is not None and values[0] == "CUT" else None
            final_value = final[name][1] if final is not None and name in final else None
            if lef_value is None:
                result = "FAIL not a cut layer in the LEF"
            elif values is None:
                result = "FAIL not in the database"
            elif values[0] != "CUT":
                result = f"FAIL of type {values[0]} in the database"
            elif same(lef_value, database_value):
                result = "PASS"
            else:
                result = "FAIL"
            if result != "PASS":
                wrong.append(name)
            rows.append((name, show(lef_value), show(final_value), show(database_value), result))
        widths = [max(len(row[column]) for row in rows) for column in range(4)]
        lines.append("Resistance of each cut layer in ohm per cut; final is the flow's database")
        lines.extend("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[4]
                     for row in rows)
        if wrong:
            verdict("vias", False, f"{len(wrong)} of {len(names)} cut layers differ from the LEF or are in one "
                    f"file only: {' '.join(wrong)}")
        else:
            verdict("vias", True, f"{len(lef)} cut layers in the LEF and in the database, each at the LEF's resistance")

    # Everything else in the layer table against the final database
    if database is not None and final is not None:
        differences = []
        if list(database) != list(final):
            differences.append(f"layers {' '.join(database)} against {' '.join(final)}")
        for name in final:
            if name not in database:
                continue
            kind, resistance, capacitance, edge = final[name]
            other = database[name]
            if other[0] != kind:
                differences.append(f"{name} type {other[0]} against {kind}")
            if kind != "CUT" and not same(other[1], resistance):
                differences.append(f"{name} resistance {other[1]:g} against {resistance:g}")
            if not same(other[2], capacitance) or not same(other[3], edge):
                differences.append(f"{name} capacitance {other[2]:g} {other[3]:g} against {capacitance:g} {edge:g}")
        cuts = sum(1 for values in final.values() if values[0] == "CUT")
        if differences:
            verdict("other values", False, "against the final database: " + ", ".join(differences))
        else:
            verdict("other values", True, f"the {len(final)} layers, their types, the resistance of the "
                    f"{len(final) - cuts} other layers and every layer's capacitance equal the final database's")

    # Layout against the final one
    for section, compare, final_path, written_path in (("def", compare_def, args.final_def, args.written_def),
                                                       ("gds", compare_gds, args.final_gds, args.gds)):
        try:
            passed, text = compare(final_path, written_path)
        except (Unreadable, OSError) as error:
            passed, text = False, f"not compared: {error}"
        verdict(section, passed, text)

    passed = bool(verdicts) and all(verdicts) and lef is not None and database is not None
    lines.append(f"check-vias: {'PASS' if passed else 'FAIL'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
