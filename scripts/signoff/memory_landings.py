#!/usr/bin/env python3
# The pool's M4 landings of its M4-to-M5 supply vias over a memory, each within one of that
# memory's supply bars of the same net
import os
import re
import sys

passed = failed = 0


def verdict(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"ok    {text}")
    else:
        failed += 1
        print(f"FAIL  {text}")


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def read_lef(path):
    """{macro: (width, height, {net: [rects on M4]})} of a LEF's macros."""
    macros = {}
    macro = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = [0.0, 0.0, {}]
        elif words[0] == "SIZE" and macro:
            macros[macro][0], macros[macro][1] = float(words[1]), float(words[3])
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and macro and pin in ("VDD", "VSS") and layer == "M4":
            macros[macro][2].setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return macros


def place(rect, origin, orient, width, height):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    if orient == "N":
        return ox + x1, oy + y1, ox + x2, oy + y2
    if orient == "FN":
        return ox + width - x2, oy + y1, ox + width - x1, oy + y2
    if orient == "S":
        return ox + width - x2, oy + height - y2, ox + width - x1, oy + height - y1
    if orient == "FS":
        return ox + x1, oy + height - y2, ox + x2, oy + height - y1
    raise ValueError(f"orientation {orient}")


def inside(inner, outer, slack=1e-6):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def_file = os.environ["LANDINGS_DEF"]
lef_files = os.environ["LANDINGS_LEFS"].split()
masters = os.environ["LANDINGS_MASTERS"].split()
for name in [def_file] + lef_files:
    if not os.path.isfile(name):
        verdict(False, f"{name}: missing")
        finish()

macros = {}
for name in lef_files:
    macros.update(read_lef(name))
for master in masters:
    if master not in macros or not macros[master][2]:
        verdict(False, f"{master}: no M4 supply bars in {' '.join(lef_files)}")
        finish()

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# M4 landings of the generated M4-to-M5 vias, centred on the via's point
landings = {}
for match in re.finditer(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS M4 V4 M5\s+"
                         r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) \d+ \d+\s*(?:\+ ROWCOL (\d+) (\d+))?",
                         text):
    name = match.group(1)
    cut_x, cut_y, space_x, space_y, enclose_x, enclose_y = (int(value) for value in match.group(2, 3, 4, 5, 6, 7))
    rows, columns = int(match.group(8) or 1), int(match.group(9) or 1)
    width = (columns * cut_x + (columns - 1) * space_x + 2 * enclose_x) / units
    height = (rows * cut_y + (rows - 1) * space_y + 2 * enclose_y) / units
    landings[name] = (width, height)
verdict(bool(landings), f"{len(landings)} kinds of M4-to-M5 via defined in {def_file}")

memories = []
for match in re.finditer(r"- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text):
    if match.group(2) in masters:
        memories.append((match.group(1), match.group(2), (int(match.group(3)) / units, int(match.group(4)) / units),
                         match.group(5)))
verdict(len(memories) > 0, f"{len(memories)} memories of {', '.join(masters)} placed")

bars = []
for name, master, origin, orient in memories:
    width, height, pins = macros[master]
    box = place((0, 0, width, height), origin, orient, width, height)
    for net, rects in pins.items():
        for rect in rects:
            bars.append((name, box, net, place(rect, origin, orient, width, height)))

special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
checked = 0
for net_match in re.finditer(r"\n\s*- (\S+)(.*?)(?=\n\s*- |\Z)", special, re.S):
    net = net_match.group(1)
    if net not in ("VDD", "VSS"):
        continue
    bad = []
    count = 0
    for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", net_match.group(2)):
        if via not in landings:
            continue
        x, y = int(x) / units, int(y) / units
        owners = [bar for bar in bars if inside((x, y, x, y), bar[1])]
        if not owners:
            continue
        width, height = landings[via]
        landing = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        count += 1
        if not any(bar_net == net and inside(landing, rect) for _, _, bar_net, rect in owners):
            bad.append(f"{owners[0][0]} at ({x:.3f}, {y:.3f})")
    checked += count
    verdict(not bad, f"{net}: {count - len(bad)} of {count} landings over memories lie on a {net} bar"
            + (f"; off a bar: {', '.join(bad[:5])}" + (f" and {len(bad) - 5} more" if len(bad) > 5 else "") if bad else ""))
verdict(checked > 0, f"{checked} landings over memories checked")
finish()
