#!/usr/bin/env python3
"""Compare two releases' final databases by corner, as reStructuredText tables.

Each release is given by its build folder, after a whole ``make signoff`` there (sign-off's own run,
``make corner-power``, ``make power-classes`` and ``make clock-tree``). From each it reads:

- ``signoff/jungfrau_ce/report.json``: the worst setup and hold slack of each mode at each corner;
- ``signoff/jungfrau_ce/timing/MODE/CORNER/max_slew.rpt``: the pin closest to its slew limit;
- ``jungfrau_ce/views/reports/power_ir_CORNER.rpt``: power at the workload, leakage by flavour and
  the static IR drop of each rail (``scripts/power_report.py``);
- ``jungfrau_ce/views/reports/power_classes_CORNER.rpt``: power by class, the registers by unit and
  the hold buffers (``scripts/power_classes.py``);
- ``jungfrau_ce/reports/clock_tree.rpt`` and the clock-tree logs: register skew and clock slew at
  each corner, and the SRAMs' least clock lead at FF (``make clock-tree``).

A missing file, section or figure fails the script, so that a table is never written from half a
release.
"""

import argparse
import decimal
import json
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift")

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--before", required=True, help="build folder of the earlier release")
parser.add_argument("--after", required=True, help="build folder of the later release")
parser.add_argument("--before-name", default="before", help="column title of the earlier release")
parser.add_argument("--after-name", default="after", help="column title of the later release")
arguments = parser.parse_args()


def fail(message):
    print(f"release_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed figure for {what}: {text!r}")


def section(text, title, path, stop=None):
    """The lines after a line that starts with title, up to the next empty line or one that
    starts with stop."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(title):
            body = []
            for following in lines[index + 1:]:
                if not following.strip() or following.startswith(stop or "\0"):
                    break
                body.append(following)
            if not body:
                fail(f"{path}: section '{title}' is empty")
            return body
    fail(f"{path}: no section '{title}'")


def power_ir(path):
    """Power, leakage by flavour and IR drop of one corner (scripts/power_report.py)."""
    text = read(path)
    result = {"power": {}, "leakage": {}, "ir": {}}
    for line in section(text, "power at the workload", path):
        match = re.match(r"\s+(\S.*?)\s{2,}(-?[0-9.]+)$", line)
        if not match:
            fail(f"{path}: unparsed power line {line!r}")
        result["power"][match.group(1)] = number(match.group(2), line)
    for line in section(text, "leakage by flavour", path):
        match = re.match(r"\s+(\S.*?)\s+([0-9]+) cells\s+([0-9.]+)$", line)
        if not match:
            fail(f"{path}: unparsed leakage line {line!r}")
        result["leakage"][match.group(1)] = (int(match.group(2)), number(match.group(3), line))
    for line in section(text, "static IR drop", path)[1:]:
        fields = line.split()
        if len(fields) < 6 or fields[0] not in ("VDD", "VSS"):
            fail(f"{path}: unparsed drop line {line!r}")
        result["ir"][fields[0]] = (number(fields[3], line), number(fields[4], line))
    for name in ("power", "macro_power", "logic (power less macro)", "leakage_power"):
        if name not in result["power"]:
            fail(f"{path}: no {name}")
    for name in ("logic", "SRAM macros"):
        if name not in result["leakage"]:
            fail(f"{path}: no leakage of {name}")
    if set(result["ir"]) != {"VDD", "VSS"}:
        fail(f"{path}: the drop of both rails is not given")
    return result


def power_classes(path):
    """Power by class, registers by unit and hold buffers of one corner (power_classes.py)."""
    text = read(path)
    result = {"classes": {}, "units": {}, "hold_endpoints": {}}
    body = section(text, "class ", path)
    for line in body:
        match = re.match(r"(\S.*?)\s+([0-9]+)\s+([0-9.]+)\s+([0-9.]+)$", line)
        if not match:
            fail(f"{path}: unparsed class line {line!r}")
        result["classes"][match.group(1)] = (int(match.group(2)), number(match.group(3), line))
    for line in section(text, "registers by unit", path):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: unparsed unit line {line!r}")
        unit = re.sub(r"\[[0-9]+\]", "[*]", fields[0])
        count, power = result["units"].get(unit, (0, 0.0))
        result["units"][unit] = (count + int(fields[1]) + int(fields[3]),
                                 power + number(fields[2], line) + number(fields[4], line))
    for line in section(text, "hold buffers by the endpoint", path,
                        stop="hold buffers by"):
        match = re.match(r"(\S.*?)\s+([0-9]+)\s+([0-9.]+) mW$", line)
        if not match:
            fail(f"{path}: unparsed hold line {line!r}")
        result["hold_endpoints"][match.group(1)] = int(match.group(2))
    for name in ("registers", "hold buffers", "SRAM macros"):
        if name not in result["classes"]:
            fail(f"{path}: no class {name}")
    return result


def clock_tree(build):
    """Register skew and slew of clk at each corner (functional mode), least SRAM lead at FF."""
    path = build / "jungfrau_ce" / "reports" / "clock_tree.rpt"
    rows = [line.split() for line in read(path).splitlines()]
    if not rows or rows[0][0] != "corner":
        fail(f"{path}: no header")
    header = rows[0]
    result = {}
    for fields in rows[1:]:
        if len(fields) != len(header):
            fail(f"{path}: unparsed row {' '.join(fields)!r}")
        row = dict(zip(header, fields))
        if row["mode"] == "func" and row["clock"] == "clk":
            result[row["corner"]] = {name: number(row[name], name)
                                     for name in ("reg_skew", "reg_slew", "max_slew_ps")}
    for corner in CORNERS:
        if corner not in result:
            fail(f"{path}: no row for clk at {corner} in the functional mode")
    log = build / "jungfrau_ce" / "logs" / "clock_tree_FF_func.log"
    match = re.search(r"SRAM lead: .*least ([0-9.]+) ps", read(log))
    if not match:
        fail(f"{log}: no SRAM lead")
    result["FF"]["lead"] = number(match.group(1), "SRAM lead")
    return result


def worst_slew(path):
    """The first pin of a max_slew report: its slew and its limit, in ps."""
    for line in read(path).splitlines():
        match = re.match(r"(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$", line)
        if match:
            return number(match.group(3), line) * 1000, number(match.group(2), line) * 1000
    fail(f"{path}: no pin")


def release(build):
    build = pathlib.Path(build)
    signoff = build / "signoff" / "jungfrau_ce"
    try:
        report = json.loads(read(signoff / "report.json"))
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{signoff / 'report.json'}: {error}")
    reports = build / "jungfrau_ce" / "views" / "reports"
    result = {"slack": {}, "slew": {}, "corners": {}, "classes": {}}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(name), (int, float)):
                    fail(f"{signoff / 'report.json'}: no {name}")
                # in ps, rounded half up from sign-off's figure in ns, as its own reports round
                result["slack"][(kind, mode, corner)] = float(
                    (decimal.Decimal(repr(figures[name])) * 1000).quantize(
                        decimal.Decimal("0.1"), rounding=decimal.ROUND_HALF_UP))
            result["slew"][(mode, corner)] = worst_slew(
                signoff / "timing" / mode / corner / "max_slew.rpt")
    for corner in CORNERS:
        result["corners"][corner] = power_ir(reports / f"power_ir_{corner}.rpt")
        result["classes"][corner] = power_classes(reports / f"power_classes_{corner}.rpt")
    result["clock"] = clock_tree(build)
    return result


def table(header, rows):
    """A simple reStructuredText table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def pair(before, after, form):
    return [form.format(before), form.format(after)]


before = release(arguments.before)
after = release(arguments.after)
names = (arguments.before_name, arguments.after_name)
corner_header = ["figure"] + [f"{corner}, {name}" for corner in CORNERS for name in names]

print("Power at the workload, mW, and static IR drop, % of the corner's supply\n")
rows = []
for label, key in (("power", "power"), ("SRAMs (macro power)", "macro_power"),
                   ("logic (power less macro)", "logic (power less macro)"),
                   ("clock network (sign-off's clock_power)", "clock_power"),
                   ("leakage, whole block", "leakage_power")):
    rows.append([label] + [cell for corner in CORNERS for cell in pair(
        before["corners"][corner]["power"][key], after["corners"][corner]["power"][key], "{:.2f}")])
for rail in ("VDD", "VSS"):
    rows.append([f"IR drop {rail}"] + [cell for corner in CORNERS for cell in pair(
        before["corners"][corner]["ir"][rail][0], after["corners"][corner]["ir"][rail][0], "{:.2f}")])
    rows.append([f"left to the top, {rail}"] + [cell for corner in CORNERS for cell in pair(
        before["corners"][corner]["ir"][rail][1], after["corners"][corner]["ir"][rail][1], "{:.2f}")])
print(table(corner_header, rows))

print("Power by class, mW (cells at TT; the SRAMs' fixed power a bank is not in these rows)\n")
classes = list(before["classes"]["TT"]["classes"])
classes += [name for name in after["classes"]["TT"]["classes"] if name not in classes]
rows = []
for name in classes:
    cells = [str(release_["classes"]["TT"]["classes"].get(name, (0, 0))[0]) for release_ in (before, after)]
    rows.append([name, " / ".join(cells)] + [cell for corner in CORNERS for cell in pair(
        before["classes"][corner]["classes"].get(name, (0, 0.0))[1],
        after["classes"][corner]["classes"].get(name, (0, 0.0))[1], "{:.3f}")])
print(table(["class", "cells"] + corner_header[1:], rows))

print("Registers' power by unit, mW (plain and clock-gated registers together)\n")
units = list(before["classes"]["TT"]["units"])
units += [name for name in after["classes"]["TT"]["units"] if name not in units]
rows = []
for unit in units:
    counts = [str(release_["classes"]["TT"]["units"].get(unit, (0, 0))[0]) for release_ in (before, after)]
    rows.append([unit, " / ".join(counts)] + [cell for corner in CORNERS for cell in pair(
        before["classes"][corner]["units"].get(unit, (0, 0.0))[1],
        after["classes"][corner]["units"].get(unit, (0, 0.0))[1], "{:.3f}")])
print(table(["unit", "registers"] + corner_header[1:], rows))

print("Leakage by flavour, uW (cells in the final database)\n")
flavours = list(before["corners"]["TT"]["leakage"])
flavours += [name for name in after["corners"]["TT"]["leakage"] if name not in flavours]
rows = []
for flavour in flavours:
    counts = [str(release_["corners"]["TT"]["leakage"].get(flavour, (0, 0))[0]) for release_ in (before, after)]
    rows.append([flavour, " / ".join(counts)] + [cell for corner in CORNERS for cell in pair(
        before["corners"][corner]["leakage"].get(flavour, (0, 0.0))[1],
        after["corners"][corner]["leakage"].get(flavour, (0, 0.0))[1], "{:.1f}")])
print(table(["flavour", "cells"] + corner_header[1:], rows))

print("Hold buffers in the final database, by the endpoint that they serve\n")
kinds = list(before["classes"]["TT"]["hold_endpoints"])
kinds += [name for name in after["classes"]["TT"]["hold_endpoints"] if name not in kinds]
rows = [[kind] + [str(release_["classes"]["TT"]["hold_endpoints"].get(kind, 0)) for release_ in (before, after)]
        for kind in kinds]
rows.append(["all"] + [str(release_["classes"]["TT"]["classes"]["hold buffers"][0])
                       for release_ in (before, after)])
print(table(["endpoint"] + list(names), rows))

print("Slack, ps, and the pin nearest its slew limit, ps (slew / limit)\n")
rows = []
for mode in MODES:
    for kind in ("setup", "hold"):
        rows.append([f"{kind}, {mode}"] + [cell for corner in CORNERS for cell in pair(
            before["slack"][(kind, mode, corner)], after["slack"][(kind, mode, corner)], "{:+.1f}")])
    rows.append([f"worst slew, {mode}"] + [
        "{:.1f} / {:.0f}".format(*release_["slew"][(mode, corner)])
        for corner in CORNERS for release_ in (before, after)])
print(table(corner_header, rows))

print("Clock tree of clk, functional mode, ps\n")
rows = []
for label, key in (("register skew", "reg_skew"), ("register clock slew", "reg_slew"),
                   ("worst slew in the tree", "max_slew_ps")):
    rows.append([label] + [cell for corner in CORNERS for cell in pair(
        before["clock"][corner][key], after["clock"][corner][key], "{:.1f}")])
rows.append(["least SRAM lead"] + ["-", "-", "-", "-"] + pair(
    before["clock"]["FF"]["lead"], after["clock"]["FF"]["lead"], "{:.1f}"))
print(table(corner_header, rows))
