"""Compares the router's timing of a final layout with the sign-off's, by source of parasitics.

correlation.py level LEVEL GRADE RECORD RUN SESSIONS LIMIT_NS OUT_DIR
correlation.py summary OUT CORRELATION_DIR...
"""
import csv
import json
import os
import sys

SOURCES = ("flow", "views", "signoff")
SOURCE_NAMES = {"flow": "flow", "views": "views", "signoff": "signoff parasitics"}
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
# Setup is signed off at the slow corner and hold at the fast one.
CHECKS = (("setup", "max", "slow"), ("hold", "min", "fast"))
TOP_COUNT = 20


class Failure(Exception):
    pass


def read_lines(file_name):
    if not os.path.isfile(file_name):
        raise Failure(f"missing {file_name}")
    with open(file_name) as lines:
        return lines.read().split("\n")


def number(text, file_name, line_number):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{file_name} line {line_number}: no number in '{text}'")


def close_lines(lines, file_name):
    """Lines of a file that ends with the line 'end', which a cut-off file lacks."""
    if lines and lines[-1] == "":
        lines = lines[:-1]
    if not lines or lines[-1] != "end":
        raise Failure(f"{file_name} does not end with its line 'end', so it is cut off")
    return lines[:-1]


def endpoint_slack(slacks, side, endpoint, slack):
    known = slacks[side].get(endpoint)
    if known is None or slack < known:
        slacks[side][endpoint] = slack


def read_sta(file_name):
    """Worst slack of each endpoint by side, from a sign-off sta.tsv."""
    slacks = {"max": {}, "min": {}}
    lines = close_lines(read_lines(file_name), file_name)
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks:
                raise Failure(f"{file_name} line {line_number}: slack line not understood: {line[:200]}")
            endpoint_slack(slacks, fields[1], fields[5], number(fields[4], file_name, line_number))
        elif fields[0] == "end":
            raise Failure(f"{file_name} line {line_number}: 'end' before the last line")
    for side in slacks:
        if not slacks[side]:
            raise Failure(f"{file_name} has no {side} slack line")
    return slacks


def read_session(file_name):
    """Worst slacks, classes and endpoints written by one router session."""
    session = {"worst": {}, "classes": {}, "order": [], "endpoints": {"max": {}, "min": {}}}
    lines = close_lines(read_lines(file_name), file_name)
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
            session["worst"][fields[1]] = number(fields[2], file_name, line_number)
        elif kind == "class" and len(fields) == 5 and fields[1] in ("max", "min"):
            slack = None if fields[2] == "none" else number(fields[2], file_name, line_number)
            if fields[4] not in session["classes"]:
                session["order"].append(fields[4])
            session["classes"].setdefault(fields[4], {})[fields[1]] = (slack, fields[3])
        elif kind == "endpoint" and len(fields) == 5 and fields[1] in ("max", "min"):
            endpoint_slack(session["endpoints"], fields[1], fields[3], number(fields[2], file_name, line_number))
        else:
            raise Failure(f"{file_name} line {line_number}: not understood: {line[:200]}")
    for side in ("max", "min"):
        if side not in session["worst"]:
            raise Failure(f"{file_name} has no worst {side} line")
        if not session["endpoints"][side]:
            raise Failure(f"{file_name} has no {side} endpoint")
    return session


def read_record(file_name, level):
    figures = {}
    if not os.path.isfile(file_name):
        raise Failure(f"missing {file_name}")
    with open(file_name, newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != ["name", "figure", "value"]:
            raise Failure(f"{file_name}: first line is not name,figure,value")
        for line_number, row in enumerate(rows, 2):
            if len(row) != 3:
                raise Failure(f"{file_name} line {line_number}: not understood: {','.join(row)}")
            if row[0] == level and row[1] in ("setup_slack_ns", "hold_slack_ns"):
                figures[row[1]] = number(row[2], file_name, line_number)
    for figure in ("setup_slack_ns", "hold_slack_ns"):
        if figure not in figures:
            raise Failure(f"{file_name} has no row {level},{figure}")
    return figures


def read_report(file_name, level):
    if not os.path.isfile(file_name):
        raise Failure(f"missing {file_name}")
    try:
        with open(file_name) as text:
            report = json.load(text)
    except json.JSONDecodeError as error:
        raise Failure(f"{file_name}: not JSON ({error})")
    if report.get("name") != level:
        raise Failure(f"{file_name} is the report of {report.get('name')}, not of {level}")
    figures = report.get("figures", {})
    found = {}
    for check, side, corner in CHECKS:
        for mode in MODES:
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if not isinstance(figures.get(key), (int, float)):
                raise Failure(f"{file_name} has no figure {key}")
            found[(check, mode)] = float(figures[key])
    return found, report.get("verdict", "none")


def slack_text(slack):
    return "-" if slack is None else f"{slack:.3f}"


def difference_text(slack, reference):
    if slack is None or reference is None:
        return "-"
    return f"{1000 * (slack - reference):+.1f}"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[column]) if column == 0 else str(cell).rjust(widths[column])
                       for column, cell in enumerate(row)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def compare_level(level, grade, record_file, run, sessions_dir, limit, out_dir):
    failures = []
    limit_ps = 1000 * limit

    record = read_record(record_file, level)
    report, verdict = read_report(os.path.join(run, "report.json"), level)
    signoff = {}
    for check, side, corner in CHECKS:
        for mode in MODES:
            signoff[(check, mode)] = read_sta(os.path.join(run, "timing", mode, CORNERS[corner], "sta.tsv"))
    timings = {}
    for source in SOURCES:
        for corner in CORNERS:
            for mode in MODES:
                timings[(source, corner, mode)] = read_session(os.path.join(sessions_dir, f"{source}_{corner}_{mode}.tsv"))

    lines = [f"Timing of {level} in the router against its sign-off run {run}", ""]
    lines.append(f"Grade {grade or '143 MHz'}, sign-off verdict {verdict}. Slacks are in ns. A difference is the timing's")
    lines.append("slack less the sign-off's, in ps, so a positive one is optimistic. Setup is timed at the slow")
    lines.append("corner and hold at the fast one.")
    lines.append("")

    # Worst slack
    worst = {}
    for source in SOURCES:
        for check, side, corner in CHECKS:
            for mode in MODES:
                worst[(source, check, mode)] = timings[(source, corner, mode)]["worst"][side]
            worst[(source, check, "worst")] = min(worst[(source, check, mode)] for mode in MODES)
    for check, side, corner in CHECKS:
        for mode in MODES:
            worst[("report", check, mode)] = report[(check, mode)]
        worst[("report", check, "worst")] = min(report[(check, mode)] for mode in MODES)
        worst[("record", check, "worst")] = record[f"{check}_slack_ns"]
    columns = [(check, mode) for check, _, _ in CHECKS for mode in MODES + ("worst",)]
    header = ["Worst slack"] + [f"{check} {mode}" for check, mode in columns]
    rows = []
    for source, name in list(SOURCE_NAMES.items()) + [("report", "sign-off report"), ("record", "record")]:
        rows.append([name] + [slack_text(worst.get((source, check, mode))) for check, mode in columns])
    big = []
    for source in SOURCES:
        row = [f"{SOURCE_NAMES[source]} - sign-off"]
        for check, mode in columns:
            reference = worst[("record" if mode == "worst" else "report", check, mode)]
            row.append(difference_text(worst[(source, check, mode)], reference))
            if abs(worst[(source, check, mode)] - reference) > limit:
                reference_name = "record" if mode == "worst" else "sign-off report"
                big.append(f"worst {check} {mode}: {SOURCE_NAMES[source]} {worst[(source, check, mode)]:.3f} against the "
                           f"{reference_name}'s {reference:.3f}, {row[-1]} ps")
        rows.append(row)
    lines.append("Worst slack (the worst column against the record, the others against the report)")
    lines.append("")
    lines.extend(table(rows, header))
    if abs(worst[("report", "setup", "worst")] - record["setup_slack_ns"]) > 1e-6 \
            or abs(worst[("report", "hold", "worst")] - record["hold_slack_ns"]) > 1e-6:
        lines.append("")
        lines.append("The record's setup or hold slack is not the worst of this report's modes.")
    lines.append("")

    # Classes of paths
    names = timings[("signoff", "slow", "func")]["order"]
    header = ["Class, func mode"] + [f"setup {source}" for source in SOURCES] + [f"hold {source}" for source in SOURCES]
    rows = []
    for name in names:
        row = [name]
        for check, side, corner in CHECKS:
            reference = timings[("signoff", corner, "func")]["classes"].get(name, {}).get(side, (None, ""))[0]
            for source in SOURCES:
                classes = timings[(source, corner, "func")]["classes"]
                if name not in classes:
                    raise Failure(f"class {name} missing from the {source} {corner} func timing")
                slack = classes[name][side][0]
                row.append(slack_text(slack))
                if source != "signoff" and slack is not None and reference is not None and abs(slack - reference) > limit:
                    big.append(f"class {name}, {check}: {SOURCE_NAMES[source]} {slack:.3f} against signoff parasitics "
                               f"{reference:.3f}, {difference_text(slack, reference)} ps")
        rows.append(row)
    lines.append("Worst slack by class of path, func mode (- where the class has no path)")
    lines.append("")
    lines.extend(table(rows, header))
    lines.append("")

    # Worst setup endpoints of the sign-off
    reference = signoff[("setup", "func")]["max"]
    top = sorted(reference.items(), key=lambda item: (item[1], item[0]))[:TOP_COUNT]
    header = ["Endpoint", "sign-off"]
    for source in SOURCES:
        header += [SOURCE_NAMES[source], "difference"]
    rows = []
    for endpoint, slack in top:
        row = [endpoint, f"{slack:.3f}"]
        for source in SOURCES:
            found = timings[(source, "slow", "func")]["endpoints"]["max"].get(endpoint)
            if found is None:
                failures.append(f"endpoint {endpoint} of the sign-off's {TOP_COUNT} worst is not in the "
                                f"{SOURCE_NAMES[source]} timing")
                row += ["missing", "-"]
                continue
            row += [f"{found:.3f}", difference_text(found, slack)]
            if abs(found - slack) > limit:
                big.append(f"endpoint {endpoint}, setup func: {SOURCE_NAMES[source]} {found:.3f} against the "
                           f"sign-off's {slack:.3f}, {difference_text(found, slack)} ps")
        rows.append(row)
    lines.append(f"The sign-off's {TOP_COUNT} worst setup endpoints, slow corner, func mode")
    lines.append("")
    lines.extend(table(rows, header))
    lines.append("")

    # Every endpoint
    header = ["Endpoints", "in sign-off", "compared", "only sign-off", "only timing", "mean", "most optimistic",
              "most pessimistic", f"beyond {limit_ps:.0f} ps"]
    rows = []
    beyond = {}
    comparison = []
    for check, side, corner in CHECKS:
        for mode in MODES:
            reference = signoff[(check, mode)][side]
            for source in SOURCES:
                found = timings[(source, corner, mode)]["endpoints"][side]
                shared = sorted(set(reference) & set(found))
                differences = [found[endpoint] - reference[endpoint] for endpoint in shared]
                count = sum(1 for difference in differences if abs(difference) > limit)
                beyond[(source, check)] = beyond.get((source, check), 0) + count
                rows.append([f"{SOURCE_NAMES[source]} {check} {mode}", len(reference), len(shared),
                             len(set(reference) - set(found)), len(set(found) - set(reference)),
                             f"{1000 * sum(differences) / len(differences):+.1f}" if differences else "-",
                             f"{1000 * max(differences):+.1f}" if differences else "-",
                             f"{1000 * min(differences):+.1f}" if differences else "-", count])
                if count:
                    big.append(f"{count} of {len(shared)} endpoints, {check} {mode}: {SOURCE_NAMES[source]} beyond "
                               f"{limit_ps:.0f} ps of the sign-off (endpoints.tsv)")
            for endpoint in sorted(reference):
                comparison.append([check, mode, endpoint, f"{reference[endpoint]:.6f}"] +
                                  [f"{timings[(source, corner, mode)]['endpoints'][side][endpoint]:.6f}"
                                   if endpoint in timings[(source, corner, mode)]["endpoints"][side] else "missing"
                                   for source in SOURCES])
    lines.append("Every endpoint against the sign-off's sta.tsv, differences in ps")
    lines.append("")
    lines.extend(table(rows, header))
    lines.append("")

    lines.append(f"Differences beyond {limit_ps:.0f} ps")
    lines.append("")
    lines.extend(big if big else ["none"])
    lines.append("")

    with open(os.path.join(out_dir, "endpoints.tsv"), "w") as out:
        out.write("\t".join(["check", "mode", "endpoint", "sign-off"] + list(SOURCES)) + "\n")
        for row in comparison:
            out.write("\t".join(row) + "\n")

    summary = {"level": level, "grade": grade or "-"}
    for check, side, corner in CHECKS:
        summary[f"{check} sign-off"] = slack_text(worst[("record", check, "worst")])
        for source in SOURCES:
            summary[f"{check} {source}"] = difference_text(worst[(source, check, "worst")], worst[("record", check, "worst")])
        for source in SOURCES:
            summary[f"{check} endpoints {source}"] = str(beyond[(source, check)])
    return lines, failures, summary


def level_command(arguments):
    level, grade, record_file, run, sessions_dir, limit, out_dir = arguments
    report_file = os.path.join(out_dir, "correlation.txt")
    row_file = os.path.join(out_dir, "summary.json")
    for name in (report_file, row_file):
        if os.path.exists(name):
            os.remove(name)
    try:
        lines, failures, summary = compare_level(level, grade, record_file, run, sessions_dir, float(limit), out_dir)
    except Failure as failure:
        lines, failures, summary = [f"Timing of {level} against its sign-off run {run}", ""], [str(failure)], None
    for failure in failures:
        lines.append(f"correlation {level}: FAIL {failure}")
    lines.append(f"correlation {level}: {'FAIL' if failures else 'done'}")
    with open(report_file, "w") as out:
        out.write("\n".join(lines) + "\n")
    if summary is not None and not failures:
        with open(row_file, "w") as out:
            json.dump(summary, out)
    print("\n".join(lines))
    return 1 if failures else 0


def summary_command(arguments):
    out_file, level_dirs = arguments[0], arguments[1:]
    header = ["Level", "grade"]
    for check, _, _ in CHECKS:
        header += [f"{check} record"] + [f"{source}" for source in SOURCES] + [f"{source} ends" for source in SOURCES]
    rows = []
    failed = []
    for level_dir in level_dirs:
        row_file = os.path.join(level_dir, "summary.json")
        level = os.path.basename(os.path.dirname(os.path.abspath(level_dir)))
        if not os.path.isfile(row_file):
            rows.append([level] + ["FAIL"] + ["-"] * (len(header) - 2))
            failed.append(level)
            continue
        with open(row_file) as text:
            summary = json.load(text)
        row = [summary["level"], summary["grade"]]
        for check, _, _ in CHECKS:
            row += [summary[f"{check} sign-off"]] + [summary[f"{check} {source}"] for source in SOURCES]
            row += [summary[f"{check} endpoints {source}"] for source in SOURCES]
        rows.append(row)
    lines = ["Worst setup and hold slack of each level against its record, in ns, and each source's difference",
             "from it in ps (positive where optimistic); 'ends' counts the endpoints beyond the limit in both",
             "modes. Sources: flow (the flow's final SPEF), views (the hand-off views' corner SPEFs), signoff",
             "(the sign-off run's own parasitics, timed in the router).", ""]
    lines.extend(table(rows, header))
    lines.append("")
    lines.append(f"correlation: FAIL {' '.join(failed)}" if failed else "correlation: done on every level")
    with open(out_file, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "level" and len(sys.argv) == 9:
        sys.exit(level_command(sys.argv[2:]))
    if len(sys.argv) > 3 and sys.argv[1] == "summary":
        sys.exit(summary_command(sys.argv[2:]))
    sys.exit(__doc__)
