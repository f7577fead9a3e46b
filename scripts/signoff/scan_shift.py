#!/usr/bin/env python3
# Scan shift simulation of one level's layout netlist, chain lengths from the flow's chain reports
import os
import re
import shlex
import subprocess
import sys

level = os.environ["SCAN_LEVEL"]
netlists = os.environ["SCAN_NETLISTS"].split()
work = os.environ["SCAN_WORK"]
inputs = netlists + os.environ["SCAN_MODELS"].split() + [os.environ["SCAN_CELLS"], os.environ["SCAN_BENCH"]]
reports = [os.environ["SCAN_POOL_CHAINS"]] + ([os.environ["SCAN_TOP_CHAINS"]] if level == "top" else [])


def give_up(text):
    print(f"FAIL  {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


missing = [name for name in inputs + reports if not os.path.isfile(name)]
if missing:
    give_up(f"missing input: {' '.join(missing)}")

# pool chains: lines of "chain index flop"
pool_lengths = {}
for line in open(reports[0]):
    fields = line.split()
    if len(fields) != 3 or not fields[0].isdigit():
        give_up(f"{reports[0]}: line not understood: {line.strip()}")
    pool_lengths[int(fields[0])] = pool_lengths.get(int(fields[0]), 0) + 1

# top chains: "chain k: scan_in[k]", flops, "POOL chain c", and "scan_out[k]"
if level == "top":
    lengths = {}
    chain = None
    for line in open(reports[1]):
        line = line.strip()
        start = re.match(r"chain (\d+): scan_in\[\d+\]$", line)
        pool = re.match(r"\S+ chain (\d+)$", line)
        if start:
            chain = int(start.group(1))
            lengths[chain] = 0
        elif chain is None:
            give_up(f"{reports[1]}: line before any chain: {line}")
        elif re.match(r"scan_out\[\d+\]$", line):
            chain = None
        elif pool:
            lengths[chain] += pool_lengths[int(pool.group(1))]
        elif line:
            lengths[chain] += 1
else:
    lengths = pool_lengths

# A broken copy: the scan input of the flop at one place in the netlist is cut.
cut = int(os.environ.get("SCAN_CUT", "0"))
if cut:
    text = open(netlists[-1]).read()
    pins = list(re.finditer(r"\.SI\([^)]*\)", text))
    if len(pins) < cut:
        give_up(f"{netlists[-1]} has only {len(pins)} scan inputs")
    pin = pins[cut - 1]
    netlists[-1] = os.path.join(work, "cut_" + os.path.basename(netlists[-1]))
    open(netlists[-1], "w").write(text[:pin.start()] + ".SI()" + text[pin.end():])
    print(f"      scan input {cut} of {len(pins)} cut ({pin.group(0)}) in {netlists[-1]}")

for chain in sorted(lengths):
    print(f"      chain {chain}: {lengths[chain]} flops in the flow's chain report")
command = shlex.split(os.environ["SCAN_SIM"]) + ["-D" + ("SCAN_TOP" if level == "top" else "SCAN_POOL")]
command += [os.environ["SCAN_CELLS"]] + os.environ["SCAN_MODELS"].split() + netlists + [os.environ["SCAN_BENCH"]]
command += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
log = os.path.join(work, f"scan_shift_{level}.log")
with open(log, "w") as out:
    status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=os.getcwd()).returncode

verdicts = [line.rstrip() for line in open(log) if re.match(r"(ok |FAIL |      chain|\d+ passed, \d+ failed)", line)]
print("\n".join(verdicts))
if not verdicts or not re.match(r"\d+ passed, \d+ failed$", verdicts[-1]):
    give_up(f"the simulation gave no verdict (exit {status}, log {log})")
sys.exit(0 if status == 0 and verdicts[-1].endswith(" 0 failed") else 1)
