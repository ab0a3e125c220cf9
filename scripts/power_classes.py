#!/usr/bin/env python3
"""Split sign-off's per-instance power by class, from scripts/power_classes.tcl's dump.

Prints, for one sign-off run's power/instances.tsv:
  the clock network by level (trunk, bank clocks, clock gates, branch balancing, leaf drivers),
  with each level's cell sizes, loads and power;
  the registers' power by unit, apart for registers behind a clock gate and plain ones;
  the hold buffers by the endpoint that they serve (scan input, data input of a port register,
  other data input, SRAM input, output port) and by the clock branches of launch and capture;
  every other cell as data buffers and inverters, or other logic.
Every instance of the power table must fall in one class, and the classes must add up to the
table's total, or the script fails.
"""

import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("classes", help="scripts/power_classes.tcl's dump of the same database")
parser.add_argument("instances", help="sign-off's power/instances.tsv")
arguments = parser.parse_args()


def fail(message):
    print(f"power_classes: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    """The first level of a hierarchical name, lanes and banks apart; top-level cells are 'top'."""
    parts = name.split("/")
    return parts[0] if len(parts) > 1 else "top"


def base_of(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


clock = {}
registers = {}
holds = {}
try:
    with open(arguments.classes) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 10:
                name, depth, cell, regs, cells, macros, span, gate, root = fields[1:]
                clock[name] = dict(depth=int(depth), cell=cell, registers=int(regs), cells=int(cells),
                                   macros=int(macros), span=float(span), gate=gate or "-", root=root)
            elif fields[0] == "register" and len(fields) == 5:
                registers[fields[1]] = dict(cell=fields[2], driver=fields[3], gate=fields[4])
            elif fields[0] == "hold" and len(fields) == 5:
                holds[fields[1]] = dict(cell=fields[2], start=fields[3], ends=[e for e in fields[4].split(",") if e])
            else:
                fail(f"cannot read the dump line: {line.strip()[:120]}")
except OSError as error:
    fail(f"cannot read {arguments.classes}: {error}")
if not clock or not registers:
    fail("the dump has no clock network or no register")


def clock_level(name, record):
    if record["cell"].startswith("ICG"):
        return "clock gates"
    if "clock_balance" in name:
        return "branch balancing"
    if name.startswith("bank_clock_buffer"):
        return "SRAM clock buffers"
    if record["registers"] > 0:
        return "leaf drivers"
    return "trunk and delay"


def hold_class(record):
    if not record["ends"]:
        return "unconnected", "-"
    end = record["ends"][0]
    pin, kind = end.rsplit(":", 1)
    if kind == "macro":
        return "SRAM input", "-"
    if kind == "port":
        return "output port", "-"
    if kind != "register":
        return "logic input", "-"
    register, pin_name = pin.rsplit("/", 1)
    start, start_kind = record["start"].rsplit(":", 1) if ":" in record["start"] else ("-", "-")
    if pin_name == "SI":
        kind = "scan input"
    elif start_kind == "port":
        kind = "data input from a port"
    else:
        kind = "other data input"
    # clock branches: the same leaf driver, the same gate, or different ones
    capture = registers.get(register)
    launch = registers.get(start) if start_kind == "register" else None
    if capture is None:
        fail(f"hold buffer's end {register} is not a register in the dump")
    if launch is None:
        branch = "launch from a port or SRAM"
    elif launch["driver"] == capture["driver"]:
        branch = "same leaf driver"
    elif launch["gate"] == capture["gate"]:
        branch = "same gate or both plain, other leaf"
    else:
        branch = "different gated branches"
    return kind, branch


power = collections.defaultdict(lambda: [0, 0.0, 0.0])
clock_levels = collections.defaultdict(lambda: dict(count=0, power=0.0, cells=collections.Counter(),
                                                     registers=0, loads=0, span=0.0))
register_units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
hold_kinds = collections.defaultdict(lambda: [0, 0.0])
hold_branches = collections.defaultdict(lambda: [0, 0.0])
total = 0.0
seen_holds = 0
try:
    with open(arguments.instances, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = row["instance"]
            cell = row["cell"]
            watts = float(row["total_w"])
            leak = float(row["leakage_w"])
            total += watts
            if cell.startswith("fakeram"):
                kind = "SRAM macros"
            elif name in clock:
                record = clock[name]
                level = clock_level(name, record)
                kind = "clock network: " + level
                entry = clock_levels[level]
                entry["count"] += 1
                entry["power"] += watts
                entry["cells"][base_of(cell)] += 1
                entry["registers"] += record["registers"]
                entry["loads"] += record["registers"] + record["cells"] + record["macros"]
                entry["span"] += record["span"]
            elif name in holds:
                kind = "hold buffers"
                seen_holds += 1
                what, branch = hold_class(holds[name])
                hold_kinds[what][0] += 1
                hold_kinds[what][1] += watts
                hold_branches[branch][0] += 1
                hold_branches[branch][1] += watts
            elif name in registers:
                kind = "registers"
                gated = registers[name]["gate"] != "-"
                unit = register_units[unit_of(name)]
                if gated:
                    unit[2] += 1
                    unit[3] += watts
                else:
                    unit[0] += 1
                    unit[1] += watts
            elif base_of(cell).startswith(("FILLER", "DECAP", "TAPCELL")):
                kind = "fill, decap, tap"
            elif base_of(cell).startswith(("BUF", "INV", "HB", "CKINV")):
                kind = "data buffers and inverters"
            else:
                kind = "other logic"
            power[kind][0] += 1
            power[kind][1] += watts
            power[kind][2] += leak
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read {arguments.instances}: {error}")
if seen_holds != len(holds):
    fail(f"{len(holds) - seen_holds} hold buffers of the dump are not in the power table")
if abs(sum(value[1] for value in power.values()) - total) > 1e-9:
    fail("the classes do not add up to the total")

print(f"Power by class, {arguments.instances}")
print(f"total {1e3 * total:.3f} mW (the SRAMs' fixed power per bank, if any, is not in this table)")
print()
print(f"{'class':<36} {'cells':>7} {'power_mW':>9} {'leak_uW':>9}")
for kind, (count, watts, leak) in sorted(power.items(), key=lambda item: -item[1][1]):
    print(f"{kind:<36} {count:7d} {1e3 * watts:9.3f} {1e6 * leak:9.1f}")

print()
print("clock network by level: cells by size, registers and loads per cell, pin span per cell")
for level, entry in sorted(clock_levels.items(), key=lambda item: -item[1]["power"]):
    sizes = ", ".join(f"{cell} {count}" for cell, count in entry["cells"].most_common())
    count = entry["count"]
    print(f"{level:<20} {count:5d} cells {1e3 * entry['power']:8.3f} mW; registers {entry['registers'] / count:5.1f},"
          f" loads {entry['loads'] / count:5.1f}, span {entry['span'] / count:5.1f} um a cell; {sizes}")

print()
print("registers by unit: plain (count, mW) and behind a clock gate (count, mW)")
for unit, (plain, plain_w, gated, gated_w) in sorted(register_units.items(), key=lambda item: -(item[1][1] + item[1][3])):
    print(f"{unit:<28} {plain:6d} {1e3 * plain_w:7.3f}   {gated:6d} {1e3 * gated_w:7.3f}")

print()
print("hold buffers by the endpoint that they serve")
for kind, (count, watts) in sorted(hold_kinds.items(), key=lambda item: -item[1][0]):
    print(f"{kind:<36} {count:7d} {1e3 * watts:8.3f} mW")
print("hold buffers by the clock branches of launch and capture")
for kind, (count, watts) in sorted(hold_branches.items(), key=lambda item: -item[1][0]):
    print(f"{kind:<36} {count:7d} {1e3 * watts:8.3f} mW")
