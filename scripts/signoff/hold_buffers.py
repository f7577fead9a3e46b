#!/usr/bin/env python3
# Area of the hold repair's buffers against each level's standard cell area, from its netlist and LEFs
import glob
import os
import re
import sys

# The specification's limit at every level, and tighter ones by level (HOLD_LIMITS: level=percent)
LIMIT = 10.0
limits = {level: float(share) for level, share in
          (item.split("=", 1) for item in os.environ.get("HOLD_LIMITS", "").split())}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
hold_name = re.compile(os.environ["HOLD_NAME_PATTERN"])
log_line = re.compile(os.environ["HOLD_LOG_PATTERN"])

passed = failed = 0


def verdict(ok, text):
    global passed, failed
    print(("ok    " if ok else "FAIL  ") + text)
    passed += ok
    failed += not ok


# size and class of every LEF macro
sizes = {}
classes = {}
for lef in os.environ.get("HOLD_LEFS", "").split():
    if not os.path.isfile(lef):
        verdict(False, f"{lef}: missing")
        continue
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(lef).read(), re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
        if size and kind:
            sizes[macro] = float(size.group(1)) * float(size.group(2))
            classes[macro] = kind.group(1)
verdict(len(sizes) > 0, f"{len(sizes)} cell sizes from the LEFs")

logs = dict(item.split("=", 1) for item in os.environ.get("HOLD_LOG_DIRS", "").split())
for level, netlist in (item.split("=", 1) for item in os.environ.get("HOLD_NETLISTS", "").split()):
    if not os.path.isfile(netlist) or not os.path.isdir(logs.get(level, "")):
        verdict(False, f"{level}: netlist {netlist} or log folder {logs.get(level)} missing")
        continue

    # the repair's own count, as the logs of the stages up to the netlist's give it
    stage = re.match(r"(\d+)_", os.path.basename(netlist))
    inserted = 0
    for log in sorted(glob.glob(os.path.join(logs[level], "*.log"))):
        if stage and re.match(r"(\d+)_", os.path.basename(log)) and \
                int(os.path.basename(log).split("_")[0]) > int(stage.group(1)):
            continue
        inserted += sum(int(count) for count in log_line.findall(open(log, errors="replace").read()))

    cell_area = hold_area = 0.0
    holds = 0
    unknown = set()
    for master, name in INSTANCE.findall(open(netlist).read()):
        if master in KEYWORDS:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if classes[master].startswith("BLOCK") or classes[master] == "CORE SPACER":
            continue
        cell_area += sizes[master]
        if hold_name.match(name.lstrip("\\")):
            hold_area += sizes[master]
            holds += 1
    if unknown or cell_area == 0:
        verdict(False, f"{level}: {netlist} has cells without a LEF size: {' '.join(sorted(unknown)[:5])}")
        continue
    verdict(holds <= inserted and (holds > 0 or inserted == 0),
            f"{level}: {holds} cells named as hold buffers, {inserted} inserted by the logs' count")
    share = 100.0 * hold_area / cell_area
    limit = min(LIMIT, limits.get(level, LIMIT))
    verdict(share <= limit, f"{level}: hold buffers {hold_area:.1f} of {cell_area:.1f} um2, {share:.2f}% "
                            f"of cell area, at most {limit:g}%")

if not os.environ.get("HOLD_NETLISTS", "").split():
    verdict(False, "HOLD_NETLISTS names no netlist")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
