#!/usr/bin/env python3
# The functional mode's false path from the core scan inputs: their only loads, on both levels'
# netlists, are the first scan flops of the pool chains, whose scan enables come from scan_en.
import os
import re
import sys

BUFFER = re.compile(r"(BUF|HB|INV)\w*_ASAP7")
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


def net_name(text):
    return text.strip().replace("\\", "").replace(" ", "")


def read_netlist(path):
    """Cells as {name: (master, {pin: net})}, and the assign statements as {left: right}."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    assigns = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "inout", "wire")):
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = net_name(value)
        cells[net_name(name)] = (master, pins)
    return cells, assigns


def loads_of(cells, assigns):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK") and not pin.startswith("scan_out"):
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns.items():
        loads.setdefault(right, []).append((left, "assign"))
    return loads


def drivers_of(cells, assigns):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    for left, right in assigns.items():
        drivers[left] = (right, "assign")
    return drivers


def forward(cells, assigns, loads, net):
    """The loads behind buffers and inverters, each as (cell, pin)."""
    found = []
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in loads.get(net, []):
            if pin == "assign":
                nets.append(cell)
            elif BUFFER.match(cells[cell][0]) and pin == "A":
                nets.append(cells[cell][1]["Y"])
            else:
                found.append((cell, pin))
    return found


def source(cells, assigns, drivers, net):
    """The net behind buffers and inverters that drives this one."""
    for _ in range(10000):
        if net not in drivers:
            return net
        cell, pin = drivers[net]
        if pin == "assign":
            net = cell
        elif BUFFER.match(cells[cell][0]):
            net = cells[cell][1]["A"]
        else:
            return f"{cell}/{pin}"
    return net


top_file = os.environ["SCANIN_TOP_NETLIST"]
pool_file = os.environ["SCANIN_POOL_NETLIST"]
pool_master = os.environ["SCANIN_POOL_MASTER"]
top_ports = os.environ["SCANIN_TOP_PORTS"].split()
pool_ports = os.environ["SCANIN_POOL_PORTS"].split()
enable = os.environ["SCANIN_ENABLE"]
for name in (top_file, pool_file):
    if not os.path.isfile(name):
        verdict(False, f"{name}: missing")
        finish()

# the top: each core scan input reaches exactly one pool scan input, and each pool's enable is scan_en
top_cells, top_assigns = read_netlist(top_file)
top_loads = loads_of(top_cells, top_assigns)
top_drivers = drivers_of(top_cells, top_assigns)
pools = sorted(name for name, (master, pins) in top_cells.items() if master == pool_master)
verdict(len(pools) == 4, f"top: {len(pools)} instances of {pool_master}")
for port in top_ports:
    found = forward(top_cells, top_assigns, top_loads, port)
    into_pools = [f"{cell}/{pin}" for cell, pin in found if top_cells.get(cell, ("",))[0] == pool_master
                  and pin in pool_ports]
    verdict(len(found) == 1 and len(into_pools) == 1,
            f"top: {port} reaches {', '.join(f'{cell}/{pin}' for cell, pin in found) or 'nothing'}")
for pool in pools:
    net = top_cells[pool][1].get(enable)
    origin = source(top_cells, top_assigns, top_drivers, net) if net else "nothing"
    verdict(origin == enable, f"top: {pool}/{enable} is driven from {origin}")

# the pool: each scan input reaches only scan inputs of scan flops, which are enabled by scan_en
pool_cells, pool_assigns = read_netlist(pool_file)
pool_loads = loads_of(pool_cells, pool_assigns)
pool_drivers = drivers_of(pool_cells, pool_assigns)
for port in pool_ports:
    found = forward(pool_cells, pool_assigns, pool_loads, port)
    heads = [cell for cell, pin in found if pin == "SI" and pool_cells[cell][0].startswith("SDFH")]
    others = [f"{cell}/{pin}" for cell, pin in found if cell not in heads or pin != "SI"]
    verdict(heads and not others,
            f"pool: {port} reaches {len(heads)} scan inputs of scan flops"
            + (f" and {', '.join(others)}" if others else ""))
    for cell in heads:
        origin = source(pool_cells, pool_assigns, pool_drivers, pool_cells[cell][1].get("SE", ""))
        verdict(origin == enable, f"pool: scan enable of {cell} is driven from {origin}")
finish()
