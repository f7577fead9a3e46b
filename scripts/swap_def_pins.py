#!/usr/bin/env python3
"""Copy a DEF with the places of two pins swapped, as a wrong layout for the pin-order check.

Usage: swap_def_pins.py IN.def OUT.def PIN PIN
"""
import re
import sys

PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \w+")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, copy, first, second = sys.argv[1:]
    text = open(source).read()
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    places = {}
    for entry in re.finditer(r"^\s*- (\S+) .*?;", section.group(0), re.S | re.M):
        name = entry.group(1).replace("\\", "")
        if name in (first, second):
            place = PLACE.search(entry.group(0))
            start = section.start() + entry.start() + place.start()
            places[name] = (start, start + len(place.group(0)), place.group(0))
    missing = {first, second} - set(places)
    if missing or first == second:
        sys.exit(f"swap_def_pins: need two different pins of {source}, not found: {' '.join(sorted(missing))}")
    (low, high) = sorted(places.values())
    swapped = text[:low[0]] + high[2] + text[low[1]:high[0]] + low[2] + text[high[1]:]
    open(copy, "w").write(swapped)
    print(f"{first} and {second} swapped: {places[first][2]} and {places[second][2]}")


if __name__ == "__main__":
    main()
