#!/usr/bin/env python3
"""Write a block's pin-order table from its DEF.

Usage: write_pin_order.py BLOCK.def TABLE.csv
"""
import csv
import re
import sys

from check_pin_order import COLUMNS, EDGES, interface_of, layout_order


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, table_path = sys.argv[1:]
    with open(def_path) as source:
        design = next(match.group(1) for match in map(re.compile(r"^DESIGN (\S+) ;").match, source) if match)
    layout = layout_order(def_path)
    rows = sorted(layout.items(), key=lambda item: (EDGES.index(item[1][0]), item[1][1]))
    with open(table_path, "w", newline="") as out:
        out.write(f"# Pin order of {design}, first written from its routed layout by scripts/write_pin_order.py.\n")
        out.write("# It is kept by hand from then on, and scripts/check_pin_order.py holds the layout to it.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(COLUMNS)
        for pin, (edge, order, layer) in rows:
            writer.writerow([edge, order, pin, layer, interface_of(pin)])
    print(f"{len(rows)} pins of {design} written to {table_path}")


if __name__ == "__main__":
    main()
