#!/usr/bin/env python3
"""The patched synthesis as the routed layout would carry it, with scan.

The router's netlist update pairs registers by name and keeps the layout's cells wherever they
still carry the signals the new netlist asks for. Synthesis has no scan, so this writes a copy of
the patched netlist whose registers are the layout's scan flops, each with its scan input taken
from the same register, pool or port as in the layout, and whose scan outputs end the chains as
in the layout. The new registers join the core chain hop nearest to the logic they sample, and
the chain report of the layout is written again with them.
"""

import argparse
import gzip
import math
import re
from collections import defaultdict


STD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
STATE_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER_CELL = re.compile(r"^(BUFx|HB[0-9])")


def liberty_groups(text, start):
    """End of the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def read_liberty_pins(paths):
    """Direction of every pin of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            name = cell_match.group(1)
            end = liberty_groups(text, cell_match.start())
            body = text[cell_match.end():end]
            pins = cells.setdefault(name, {})
            for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                group = body[match.end():liberty_groups(body, match.start())]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', group)
                if direction:
                    pins.setdefault(match.group(2), direction.group(1))
    return cells


class Netlist:
    """A flat structural Verilog netlist as written by synthesis or the layout."""

    def __init__(self, path, pins):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S).group(1)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in self.statements(body):
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                         range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"{path}: assignments are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: statement not understood: {statement[:80]}")
            master, name, connections = match.groups()
            name = self.name(name)
            connected = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        if bit and "'" not in bit:
                            connected[f"{pin}[{len(bits) - 1 - index}]"] = self.name(bit)
                elif net and "'" not in net:
                    connected[pin] = self.name(net)
            self.cells[name] = (master, connected)
            directions = pins.get(master)
            if directions is None:
                raise SystemExit(f"{path}: no Liberty view of {master}")
            for pin, net in connected.items():
                direction = directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def statements(body):
        for line in body.split(";"):
            line = line.strip()
            if line:
                yield line

    @staticmethod
    def name(token):
        """The database's name of a Verilog identifier: escaped brackets stay escaped."""
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def is_state(self, cell):
        master = self.cells[cell][0]
        return not STD_CELL.search(master) or bool(STATE_CELL.match(master))


def read_def_locations(path):
    locations = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("chain "):
                chains.append([line])
            else:
                chains[-1].append(line)
    return chains



def trace_back(layout, net):
    """The source of a net behind the layout's buffers: (cell, pin) or a port name."""
    while net in layout.driver:
        cell, pin = layout.driver[net]
        master = layout.cells[cell][0]
        if not BUFFER_CELL.match(master):
            return (cell, pin)
        net = layout.cells[cell][1]["A"]
    if net in layout.inputs:
        return net
    raise SystemExit(f"scan path from {net} has no driver")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--old", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--chains", required=True, help="scan chain report of the routed layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", default="core_clk", help="clock of the registers that the patch adds")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty_pins(args.lib)
    new = Netlist(args.new, liberty)
    old = Netlist(args.old, liberty)
    layout = Netlist(args.layout, liberty)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("the patched design has other ports; this ECO keeps the ports")
    registers = [cell for cell in new.cells if new.is_state(cell) and new.cells[cell][0].startswith("DFF")]
    added = sorted(cell for cell in registers if cell not in layout.cells)
    gone = sorted(cell for cell in old.cells if old.is_state(cell) and cell not in new.cells)
    if gone:
        raise SystemExit(f"registers that the patch removes are not handled: {gone[:5]}")

    # the new netlist's net for a scan source of the layout
    def new_net(source):
        if isinstance(source, str):
            return source
        cell, pin = source
        if cell not in new.cells or pin not in new.cells[cell][1]:
            raise SystemExit(f"scan source {cell} {pin} is not in the patched netlist")
        return new.cells[cell][1][pin]

    scan_input = {}
    for cell in registers:
        if cell in added:
            continue
        connected = layout.cells[cell][1]
        if trace_back(layout, connected["SE"]) != args.scan_enable:
            raise SystemExit(f"{cell} SE is not on {args.scan_enable}")
        scan_input[cell] = new_net(trace_back(layout, connected["SI"]))
    scan_output = {}
    for port in sorted(new.outputs):
        if port.startswith("scan_out["):
            scan_output[port] = new_net(trace_back(layout, port))

    # place of each new register: the registers and blocks of the layout that its inputs come from
    locations = read_def_locations(args.def_file)

    def sources(net, depth=0):
        if net in new.inputs or net not in new.driver:
            return []
        cell, _ = new.driver[net]
        if new.is_state(cell):
            return [cell] if cell in locations else []
        if depth > 12:
            return []
        found = []
        for pin, input_net in new.cells[cell][1].items():
            if (cell, pin) in new.loads[input_net]:
                found += sources(input_net, depth + 1)
        return found

    place = {}
    for cell in added:
        points = [locations[source] for pin, net in new.cells[cell][1].items() if pin != "CLK"
                  for source in sources(net)]
        if not points:
            raise SystemExit(f"no place estimate for {cell}")
        place[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if new.cells[cell][1].get("CLK") != args.clock:
            raise SystemExit(f"{cell} is not on {args.clock}")

    # the core chain hop nearest to the new registers, both of its ends on the same clock
    on_clock = {cell for cell, (master, connected) in old.cells.items()
                if old.is_state(cell) and connected.get("CLK") == args.clock and cell in locations}
    chains = read_chains(args.chains)
    centre = (sum(p[0] for p in place.values()) / len(place), sum(p[1] for p in place.values()) / len(place))
    best = None
    for index, chain in enumerate(chains):
        members = chain[1:-1]
        for position in range(len(members) - 1):
            before, after = members[position], members[position + 1]
            if before in on_clock and after in on_clock:
                distance = math.dist(locations[before], centre) + math.dist(locations[after], centre)
                if best is None or distance < best[0]:
                    best = (distance, index, position)
    if best is None:
        raise SystemExit("no core chain hop between two registers on the clock")
    _, chain_index, position = best
    members = chains[chain_index][1:-1]
    before, after = members[position], members[position + 1]
    order = []
    remaining = list(added)
    point = locations[before]
    while remaining:
        nearest = min(remaining, key=lambda cell: (math.dist(place[cell], point), cell))
        order.append(nearest)
        remaining.remove(nearest)
        point = place[nearest]
    previous = new.cells[before][1]["QN"]
    for cell in order:
        scan_input[cell] = previous
        previous = new.cells[cell][1]["QN"]
    scan_input[after] = previous
    chains[chain_index][position + 2:position + 2] = order

    # the patched netlist with the layout's scan flops and chains
    text = open(args.new).read()

    def scan_flop(match):
        master, name, body = match.group(1), match.group(2), match.group(3)
        cell = Netlist.name(name)
        if cell not in scan_input:
            return match.group(0)
        if cell in added:
            drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$", master)
            if not drive:
                raise SystemExit(f"no scan twin of {master}")
            scan = f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}"
        else:
            scan = layout.cells[cell][0]
        source = scan_input[cell]
        source = "\\" + source.replace("\\[", "[").replace("\\]", "]") + " " if "\\" in source else source
        return (f"  {scan} {name} (\n{body},\n    .SE({args.scan_enable}),\n    .SI({source})\n  );")

    text, count = re.subn(r"^  (DFFHQNx\d_ASAP7_75t_[A-Z]+) (\\\S+ |\S+) \(\n(.*?)\n  \);", scan_flop, text,
                          flags=re.M | re.S)
    if count != len(registers):
        raise SystemExit(f"{count} register instances rewritten, {len(registers)} expected")

    def scan_out(match):
        port = match.group(2)
        source = scan_output[port]
        source = "\\" + source.replace("\\[", "[").replace("\\]", "]") + " " if "\\" in source else source
        return f"{match.group(1)}.Y({port}),\n    .A({source})\n  );"

    text, count = re.subn(r"(  BUFx\d+_ASAP7_75t_[A-Z]+ \S+ \(\n    )\.Y\((scan_out\[\d+\])\),\n    \.A\(\S+\)\n  \);",
                          scan_out, text)
    if count != len(scan_output):
        raise SystemExit(f"{count} scan outputs rewritten, {len(scan_output)} expected")
    with open(args.netlist_out, "w") as handle:
        handle.write("/* written by eco/prepare_netlist.py from the patched synthesis and the routed layout's scan chains */\n")
        handle.write(text)
    with open(args.chains_out, "w") as handle:
        for chain in chains:
            handle.write("\n".join(chain) + "\n")
    report = [f"registers: {len(registers)}, of them new: {len(added)}",
              f"scan: chain {chain_index}, {len(order)} new registers between {before} and {after}"]
    report += [f"  {cell} near ({place[cell][0] / 1000:.1f}, {place[cell][1] / 1000:.1f}) um" for cell in order]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
