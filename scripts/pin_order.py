#!/usr/bin/env python3
"""Pin order of a hardened block, from its DEF: each pin's edge and its place along it.

Usage: pin_order.py BLOCK.def OUT.txt

North and south pins count from west to east, west and east pins from south to
north. Each line gives the edge, the order on that edge, the pin, its layer and
its centre in microns.
"""
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not place:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        pins.append((name.group(1).replace("\\", ""), layer.group(1) if layer else "-",
                     int(place.group(1)), int(place.group(2))))
    return units, die, pins


def edge_of(x, y, die):
    llx, lly, urx, ury = die
    gaps = {"north": ury - y, "south": y - lly, "west": x - llx, "east": urx - x}
    return min(gaps, key=gaps.get)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units, die, pins = read_def(sys.argv[1])
    if not pins:
        sys.exit(f"no signal pins in {sys.argv[1]}")
    edges = {"north": [], "east": [], "south": [], "west": []}
    for name, layer, x, y in pins:
        edges[edge_of(x, y, die)].append((name, layer, x, y))
    with open(sys.argv[2], "w") as out:
        out.write("# edge order pin layer x_um y_um\n")
        for edge, members in edges.items():
            along = 3 if edge in ("west", "east") else 2
            for order, (name, layer, x, y) in enumerate(sorted(members, key=lambda pin: (pin[along], pin[0]))):
                out.write(f"{edge} {order} {name} {layer} {x / units:.3f} {y / units:.3f}\n")
    print(" ".join(f"{edge} {len(members)}" for edge, members in edges.items()))


if __name__ == "__main__":
    main()
