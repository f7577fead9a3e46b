#!/usr/bin/env python3
"""Compare a block's DEF pins with its pin-order table.

Usage: check_pin_order.py BLOCK.def TABLE.csv
"""
import csv
import sys

from pin_order import edge_of, read_def

EDGES = ("north", "east", "south", "west")
COLUMNS = ["edge", "order", "pin", "layer", "interface"]


def interface_of(pin):
    """Port prefix group of a pin: its prefix, or clock, reset or scan."""
    name = pin.split("[")[0]
    if name == "clk" or name.endswith("_clk"):
        return "clock"
    if name == "rst_n" or name.endswith("_rst_n"):
        return "reset"
    if name.startswith("scan_"):
        return "scan"
    return name.split("_")[0]


def layout_order(def_path):
    """{pin: (edge, order, layer)}, counted as scripts/pin_order.py counts them."""
    _, die, pins = read_def(def_path)
    edges = {edge: [] for edge in EDGES}
    for name, layer, x, y in pins:
        edges[edge_of(x, y, die)].append((name, layer, x, y))
    order = {}
    for edge, members in edges.items():
        along = 3 if edge in ("west", "east") else 2
        for place, (name, layer, x, y) in enumerate(sorted(members, key=lambda pin: (pin[along], pin[0]))):
            order[name] = (edge, place, layer)
    return order


def read_table(path):
    """{pin: (edge, order, layer)} of the table, and the faults in its own form."""
    faults = []
    rows = [line for line in open(path) if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    if reader.fieldnames != COLUMNS:
        return {}, [f"table header is {reader.fieldnames}, not {COLUMNS}"]
    table = {}
    places = {edge: [] for edge in EDGES}
    for row in reader:
        pin = row["pin"]
        if row["edge"] not in EDGES:
            faults.append(f"table: {pin} has edge '{row['edge']}'")
            continue
        if not row["order"].isdigit():
            faults.append(f"table: {pin} has order '{row['order']}'")
            continue
        if not row["interface"]:
            faults.append(f"table: {pin} has no interface")
        if pin in table:
            faults.append(f"table: {pin} appears twice")
        table[pin] = (row["edge"], int(row["order"]), row["layer"])
        places[row["edge"]].append(int(row["order"]))
    for edge, orders in places.items():
        if sorted(orders) != list(range(len(orders))):
            faults.append(f"table: the orders on the {edge} edge are not 0 to {len(orders) - 1}, each once")
    return table, faults


def compare(table, layout):
    """[(pin, difference)] between the table and the layout."""
    differences = []
    for pin in sorted(set(table) - set(layout)):
        edge, order, layer = table[pin]
        differences.append((pin, f"missing  {pin}: in the table ({edge} {order} {layer}), not in the layout"))
    for pin in sorted(set(layout) - set(table)):
        edge, order, layer = layout[pin]
        differences.append((pin, f"extra    {pin}: in the layout ({edge} {order} {layer}), not in the table"))
    for pin in sorted(set(table) & set(layout), key=lambda name: table[name][:2]):
        want, have = table[pin], layout[pin]
        if want[0] != have[0]:
            differences.append((pin, f"edge     {pin}: table {want[0]}, layout {have[0]}"))
        elif want[1] != have[1]:
            differences.append((pin, f"order    {pin}: {want[0]} edge, table {want[1]}, layout {have[1]}"))
        if want[2] != have[2]:
            differences.append((pin, f"layer    {pin}: table {want[2]}, layout {have[2]}"))
    return differences


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, table_path = sys.argv[1:]
    table, faults = read_table(table_path)
    layout = layout_order(def_path)
    differences = compare(table, layout)
    for line in faults:
        print(f"FAIL  {line}")
    for _, line in differences:
        print(f"FAIL  {line}")
    failed = {pin for pin, _ in differences}
    passed = len((set(table) | set(layout)) - failed)
    if not faults and not failed:
        print(f"ok    {passed} pins of {def_path} stand as {table_path} orders them")
    print(f"pin order: {passed} passed, {len(failed) + len(faults)} failed")
    sys.exit(1 if faults or failed else 0)


if __name__ == "__main__":
    main()
