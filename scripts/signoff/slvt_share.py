#!/usr/bin/env python3
# Share of SLVT cells (names ending _SL) among each level's standard cells, from its netlist
import os
import re
import sys

LIMIT = 25.0
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}

passed = failed = 0
levels = [item.split("=", 1) for item in os.environ.get("SLVT_NETLISTS", "").split()]
if not levels:
    print("FAIL  SLVT_NETLISTS names no netlist")
    failed += 1
for level, netlist in levels:
    if not os.path.isfile(netlist):
        print(f"FAIL  {level}: {netlist} missing")
        failed += 1
        continue
    counts = {}
    for master, _ in INSTANCE.findall(open(netlist).read()):
        if master in KEYWORDS:
            continue
        threshold = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        key = threshold.group(1) if threshold else "other"
        counts[key] = counts.get(key, 0) + 1
    cells = sum(count for key, count in counts.items() if key != "other")
    if cells == 0:
        print(f"FAIL  {level}: no standard cell found in {netlist}")
        failed += 1
        continue
    share = 100.0 * counts.get("SL", 0) / cells
    detail = ", ".join(f"{key} {count}" for key, count in sorted(counts.items()))
    if share <= LIMIT:
        print(f"ok    {level}: SLVT {share:.1f}% of {cells} cells, at most {LIMIT:.0f}% ({detail})")
        passed += 1
    else:
        print(f"FAIL  {level}: SLVT {share:.1f}% of {cells} cells, over {LIMIT:.0f}% ({detail})")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
