#!/usr/bin/env python3
# The withdrawn 256x64 shape in no netlist, LEF or Liberty file that a level used
import gzip
import os
import re
import sys

WITHDRAWN = re.compile(r"256x64", re.I)

# what proves that a file was read: instances, macros or cells
CONTENT = {
    "NO256_NETLISTS": (re.compile(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(", re.M), "instances"),
    "NO256_LEFS": (re.compile(r"^\s*(MACRO|LAYER)\s+\S+", re.M), "macros and layers"),
    "NO256_LIBS": (re.compile(r"^\s*cell\s*\(", re.M), "cells"),
}

passed = failed = 0
for variable, (pattern, unit) in CONTENT.items():
    files = os.environ.get(variable, "").split()
    if not files:
        print(f"FAIL  {variable} names no file")
        failed += 1
    for name in files:
        if not os.path.isfile(name):
            print(f"FAIL  {name}: missing")
            failed += 1
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt", errors="replace") as file:
            text = file.read()
        count = len(pattern.findall(text))
        hits = [line.strip() for line in text.splitlines() if WITHDRAWN.search(line)]
        if WITHDRAWN.search(os.path.basename(name)):
            hits.insert(0, "the file's own name")
        if count == 0:
            print(f"FAIL  {name}: no {unit} found, not understood")
            failed += 1
        elif hits:
            print(f"FAIL  {name}: 256x64 on {len(hits)} lines, first: {hits[0][:100]}")
            failed += 1
        else:
            print(f"ok    {name}: no 256x64 among {count} {unit}")
            passed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
