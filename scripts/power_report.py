#!/usr/bin/env python3
"""Summarize one corner's power and static IR drop from a sign-off run's folder.

Reads the run's report.json (its power and ir checks), power/instances.tsv (each instance's
power) and ir/NET.log (the supply that the drop is taken against), and prints: the power at the
workload by component, the leakage by threshold-voltage flavour with the SRAMs apart, and for each
rail the worst drop in mV and in percent of the corner's supply, where it lies, the nearest feed
point, and what is left of the limit. Anything missing or unparsed fails the script, so that a
report is never written from half a run.
"""

import argparse
import csv
import json
import math
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--signoff", required=True, help="the sign-off run's folder (its --out)")
parser.add_argument("--corner", required=True, help="the corner's name, for the report")
parser.add_argument("--sources", required=True, help="feed points, TOML with [power] sources")
parser.add_argument("--limits", required=True, help="limits TOML with [limits] ir_drop_pct")
parser.add_argument("--rails", default="VDD VSS", help="supply nets, power first")
arguments = parser.parse_args()


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)


folder = pathlib.Path(arguments.signoff)
try:
    report = json.loads((folder / "report.json").read_text())
    limits = tomllib.loads(pathlib.Path(arguments.limits).read_text())
    sources = tomllib.loads(pathlib.Path(arguments.sources).read_text())["power"]["sources"]
    limit_pct = float(limits["limits"]["ir_drop_pct"])
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the inputs: {error}")

checks = report.get("checks", {})
for name in ("power", "ir"):
    if name not in checks or checks[name].get("status") not in ("pass", "fail"):
        fail(f"the run has no judged {name} check (status {checks.get(name, {}).get('status')})")

# Power at the workload, by component, as sign-off reports it
figures = {name: value["value"] for name, value in checks["power"]["figures"].items()}
components = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
for name in components + ["workload_ns"]:
    if not isinstance(figures.get(name), (int, float)):
        fail(f"the power check gives no {name}")
total_item = next((item for item in checks["power"]["items"] if item["name"] == "total"), None)
if total_item is None:
    fail("the power check has no total item")
match = re.search(r"corner (\S+)", total_item["text"])
if not match or match.group(1) != arguments.corner:
    fail(f"the power check ran at corner {match.group(1) if match else '?'}, not {arguments.corner}")

# Leakage by flavour, from each instance's power (watts)
flavours = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT",
            "_ASAP7_75t_SRAM": "SRAM-Vt"}
leakage = {}
cells = {}
try:
    with open(folder / "power" / "instances.tsv", newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        for row in rows:
            cell = row["cell"]
            if cell.startswith("fakeram"):
                kind = "SRAM macros"
            elif cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                kind = "physical"
            else:
                kind = next((name for suffix, name in flavours.items() if cell.endswith(suffix)), None)
                if kind is None:
                    fail(f"cell {cell} of {row['instance']} has no known flavour")
            leakage[kind] = leakage.get(kind, 0.0) + float(row["leakage_w"])
            cells[kind] = cells.get(kind, 0) + 1
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read power/instances.tsv: {error}")
if not cells:
    fail("power/instances.tsv has no instance")
leakage_sum_mw = 1e3 * sum(leakage.values())
if not math.isclose(leakage_sum_mw, figures["leakage_power_mw"], rel_tol=0.01):
    fail(f"the instances' leakage {leakage_sum_mw:.4f} mW differs from the check's {figures['leakage_power_mw']:.4f} mW")

print(f"Power and static IR at {arguments.corner}, from {folder}")
print(f"workload {figures['workload_ns']:.1f} ns, {total_item['text']}")
print()
print("power at the workload, mW")
for name in components:
    print(f"  {name[:-3]:<24} {figures[name]:9.3f}")
print(f"  {'logic (power less macro)':<24} {figures['power_mw'] - figures['macro_power_mw']:9.3f}")
print()
print("leakage by flavour, uW (logic: the cells that are not fill, decap, tap or SRAM)")
logic_kinds = ["LVT", "RVT", "SLVT", "SRAM-Vt"]
for kind in logic_kinds + ["physical", "SRAM macros"]:
    if kind in leakage:
        label = "fill, decap, tap" if kind == "physical" else kind
        print(f"  {label:<16} {cells[kind]:8d} cells {1e6 * leakage[kind]:10.1f}")
logic = sum(leakage.get(kind, 0.0) for kind in logic_kinds)
print(f"  {'logic':<16} {sum(cells.get(kind, 0) for kind in logic_kinds):8d} cells {1e6 * logic:10.1f}")

# Each rail's worst drop, its place and the nearest feed point
print()
print(f"static IR drop, limit {limit_pct:g}% of the corner's supply")
print(f"  {'rail':<5} {'supply_V':>8} {'drop_mV':>8} {'drop_pct':>8} {'left_pct':>8}  {'status':<6} worst at, nearest feed point")
rails = arguments.rails.split()
for index, rail in enumerate(rails):
    item = next((item for item in checks["ir"]["items"] if item["name"] == f"drop/{rail}"), None)
    if item is None:
        fail(f"the ir check has no drop/{rail}")
    match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.-]+), ([0-9.-]+)\)", item["text"])
    if not match:
        fail(f"cannot parse drop/{rail}: {item['text']}")
    pct, bound, mv, where, x, y = match.groups()
    pct, mv, x, y = float(pct), float(mv), float(x), float(y)
    if float(bound) != limit_pct:
        fail(f"the ir check's bound {bound}% is not the limit's {limit_pct}%")
    try:
        log = (folder / "ir" / f"{rail}.log").read_text()
    except OSError as error:
        fail(f"cannot read ir/{rail}.log: {error}")
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", log)
    if not match:
        fail(f"ir/{rail}.log gives no supply voltage")
    supply = float(match.group(1))
    if index > 0:
        supply = supply_of_power
    else:
        supply_of_power = supply
    if supply <= 0 or not math.isclose(100.0 * mv / (1e3 * supply), pct, abs_tol=0.02):
        fail(f"{rail}: {mv} mV is not {pct}% of {supply} V")
    points = sources.get(rail)
    if not points:
        fail(f"no feed points for {rail}")
    nearest = min(points, key=lambda point: math.hypot(point[1] - x, point[2] - y))
    distance = math.hypot(nearest[1] - x, nearest[2] - y)
    print(f"  {rail:<5} {supply:8.3f} {mv:8.1f} {pct:8.2f} {limit_pct - pct:8.2f}  {item['status']:<6} "
          f"{where} ({x:.1f}, {y:.1f}) um, {distance:.1f} um from the {nearest[0]} point ({nearest[1]:.1f}, {nearest[2]:.1f})")
