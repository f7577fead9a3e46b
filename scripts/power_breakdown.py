#!/usr/bin/env python3
"""Power of one level on the workload, by kind of cell and by unit.

Reads the per-instance table of the sign-off power run (instances.tsv: instance, cell, internal,
switching and leakage power in watts) and prints two tables in mW: by kind (clock tree, clock
gates, registers, hold buffers, other combinational cells, memories) and, for the standard
cells, by unit. Registers and clock gates keep their unit's name (the first u_ name of the
instance path); synthesis flattens the combinational logic, whose cells count apart. A memory's
assumed power, which the power run adds to its Liberty figure, is not in the table and is read
from the level's limits (macro_mw.MASTER).

    power_breakdown.py LEVEL instances.tsv [--limits LEVEL.limits.toml]
"""
import argparse
import collections
import csv
import re
import sys

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clknet)|_clock_delay|_clock$|^clkbuf_memory")
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("table")
parser.add_argument("--limits")
options = parser.parse_args()

assumed_mw = {}
if options.limits:
    for line in open(options.limits):
        found = re.match(r"\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)", line)
        if found:
            assumed_mw[found.group(1)] = float(found.group(2))
assumed = 0.0

kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
rows = 0
with open(options.table) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        rows += 1
        cell = row["cell"]
        name = row["instance"]
        leaf = name.rsplit("/", 1)[-1]
        try:
            values = [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])]
        except ValueError:
            sys.exit(f"FAIL  {options.table}: line not understood for {name}")
        if cell.startswith(PHYSICAL):
            continue
        if cell.startswith(("fakeram", "fakeregfile")):
            kind = "memories"
            assumed += assumed_mw.get(cell, 0.0)
        elif cell == "eba_pool":
            kind = "pools (their own figure)"
        elif cell.startswith("ICG"):
            kind = "clock gates"
        elif cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
            kind = "registers"
        elif CLOCK_TREE.search(leaf) or CLOCK_TREE.search(name):
            kind = "clock tree"
        elif HOLD_BUFFER.match(leaf):
            kind = "hold buffers"
        else:
            kind = "combinational"
        parts = name.replace("\\", "").split(".")
        if kind in ("registers", "clock gates"):
            unit = next((part for part in parts[:-1] if part.startswith("u_")), "level's own registers")
        elif kind in ("memories", "pools (their own figure)"):
            unit = None
        else:
            unit = kind if kind in ("clock tree", "hold buffers") else "combinational (flattened)"
        for entry in [kinds[kind]] + ([units[unit]] if unit else []):
            entry[0] += 1
            for index in range(3):
                entry[index + 1] += values[index]

if rows == 0:
    sys.exit(f"FAIL  {options.table}: no instances")


def show(title, table):
    print(f"{options.level}: {title}")
    print(f"  {'':34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    total = [0, 0.0, 0.0, 0.0]
    for key, entry in sorted(table.items(), key=lambda item: -sum(item[1][1:])):
        print(f"  {key:34} {entry[0]:7d} {entry[1] * 1e3:9.3f} {entry[2] * 1e3:9.3f} {entry[3] * 1e3:8.4f}"
              f" {sum(entry[1:]) * 1e3:9.3f}")
        total = [total[index] + entry[index] for index in range(4)]
    print(f"  {'total':34} {total[0]:7d} {total[1] * 1e3:9.3f} {total[2] * 1e3:9.3f} {total[3] * 1e3:8.4f}"
          f" {sum(total[1:]) * 1e3:9.3f}")
    return total


by_kind = show("by kind of cell", kinds)
show("standard cells by unit", units)
memories = sum(kinds["memories"][1:]) * 1e3
cells = sum(by_kind[1:]) * 1e3 - memories
print(f"{options.level}: standard cells {cells:.3f} mW; memories {memories:.3f} mW from their views"
      f" and {assumed:.3f} mW assumed")
