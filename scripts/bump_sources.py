#!/usr/bin/env python3
"""Supply feed points of the top's bumps, for signoff/eba_top.toml.

The bumps stand on a 40 um checkerboard centred on the die, VDD and VSS alternating, at every
site whose pad lies within the die. Each bump is a 16 um pad, and feeds its net at points along
every M9 strap of that net whose centre line lies under the pad, 2 um apart. Run as:

    scripts/bump_sources.py LAYOUT.def > sources.toml

With --vsrc NET VOLTS it writes that net's points as a source file for the drop analysis
instead, a line each: x, y, size and volts.
"""

import re
import sys

PITCH = 40.0
PAD = 16.0
STEP = 2.0
POINT = 2.0
LAYER = "M9"


def read_def(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [float(value) / units for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
            if match and net in straps:
                x1, y1 = float(match.group(2)), float(match.group(3))
                x2 = x1 if match.group(4) == "*" else float(match.group(4))
                y2 = y1 if match.group(5) == "*" else float(match.group(5))
                if x1 != x2:
                    sys.exit(f"{LAYER} strap of {net} is not vertical")
                straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    return die, straps


def main():
    die, straps = read_def(sys.argv[1])
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width - PAD) // PITCH) + 1
    rows = int((height - PAD) // PITCH) + 1
    first_x = die[0] + (width - (columns - 1) * PITCH) / 2
    first_y = die[1] + (height - (rows - 1) * PITCH) / 2
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = first_x + column * PITCH
            y = first_y + row * PITCH
            bumps[net] += 1
            for strap_x, bottom, top in straps[net]:
                if abs(strap_x - x) > PAD / 2:
                    continue
                steps = int(PAD / STEP)
                for index in range(steps + 1):
                    point_y = y - PAD / 2 + index * STEP
                    if bottom <= point_y <= top:
                        points[net].append((strap_x, point_y))
    if len(sys.argv) == 5 and sys.argv[2] == "--vsrc":
        for x, y in points[sys.argv[3]]:
            print(f"{x:.3f}, {y:.3f}, {POINT:.1f}, {sys.argv[4]}")
        return
    print(f"# {columns} by {rows} bumps: {bumps['VDD']} VDD, {bumps['VSS']} VSS;"
          f" {len(points['VDD'])} and {len(points['VSS'])} feed points")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
