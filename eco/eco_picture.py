#!/usr/bin/env python3
"""Picture of a placed or routed top with the ECO's cells marked.

Usage: eco_picture.py LAYOUT.def OUT.ppm PATTERN LEF...

Blocks and macros are drawn dark, standard cells light and the cells whose names match PATTERN
(a regular expression) red, at two pixels a micron.
"""
import re
import sys

SCALE = 2.0


def main():
    def_path, out_path, pattern = sys.argv[1:4]
    marked = re.compile(pattern)
    sizes = {}
    classes = {}
    for lef in sys.argv[4:]:
        text = open(lef).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
                classes[macro] = kind.group(1) if kind else ""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = colour

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components)
    layers = ([], [], [])
    for name, master, x, y, orient in found:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
        if marked.search(name):
            layers[2].append(box)
        elif classes[master].startswith("BLOCK"):
            layers[0].append(box)
        elif classes[master] not in ("CORE SPACER", "CORE WELLTAP") and not master.startswith(("DECAP", "FILLER", "TAPCELL")):
            layers[1].append(box)
    for boxes, colour in zip(layers, (b"\x60\x60\x70", b"\xc8\xc8\xc8", b"\xe0\x10\x10")):
        for box in boxes:
            fill(*box, colour)
    with open(out_path, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(pixels)
    print(f"{len(layers[2])} marked cells of {sum(len(layer) for layer in layers)}")


if __name__ == "__main__":
    main()
