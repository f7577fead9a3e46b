#!/usr/bin/env python3
# Flat timing in every mode and corner: one timing session each, verdicts gathered
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

modes = dict(item.split("=", 1) for item in os.environ["FLAT_MODES"].split())
corners = os.environ["FLAT_CORNERS"].split()
work = os.environ["FLAT_WORK"]


def session(mode, corner):
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=modes[mode],
                       FLAT_LIBS=os.environ[f"FLAT_LIBS_{corner}"],
                       FLAT_POOL_SPEF=os.environ.get("FLAT_POOL_SPEF", "").replace("CORNER", corner),
                       FLAT_TOP_SPEF=os.environ.get("FLAT_TOP_SPEF", "").replace("CORNER", corner))
    log = os.path.join(work, f"flat_{mode}_{corner}.log")
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(os.environ["FLAT_STA"]) + [os.environ["FLAT_SCRIPT"]],
                                env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    return mode, corner, status, log


passed = failed = 0
jobs = int(os.environ.get("FLAT_JOBS", "2"))
with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
    runs = [pool.submit(session, mode, corner) for mode in modes for corner in corners]
    for run in runs:
        mode, corner, status, log = run.result()
        lines = [line.rstrip() for line in open(log) if re.match(r"(ok |FAIL |      |\d+ passed, \d+ failed)", line)]
        closing = re.match(r"(\d+) passed, (\d+) failed$", lines[-1]) if lines else None
        print("\n".join(line for line in lines if not re.match(r"\d+ passed", line)))
        if not closing or (status != 0) != (int(closing.group(2)) > 0):
            print(f"FAIL  {mode}/{corner} session ended without a verdict (exit {status}, log {log})")
            failed += 1
        else:
            passed += int(closing.group(1))
            failed += int(closing.group(2))

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
