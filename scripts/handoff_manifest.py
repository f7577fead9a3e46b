#!/usr/bin/env python3
"""Write the hand-off folder's manifest.

Usage: handoff_manifest.py FOLDER LEVEL=RESULTS [LEVEL=RESULTS ...] [--as-built]
"""
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def written(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--as-built"]
    if len(args) < 2:
        sys.exit(__doc__)
    folder, runs = args[0], dict(arg.split("=", 1) for arg in args[1:])
    changes = git("status", "--porcelain").splitlines()
    state = "clean" if not changes else f"not clean, {len(changes)} paths changed or untracked"

    lines = ["Zither-EBA hand-off views", ""]
    lines.append(f"commit   {git('rev-parse', 'HEAD')} ({state})")
    lines.append(f"written  {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    if "--as-built" in sys.argv:
        lines.append("layouts  taken as built, without asking make whether they are older than their sources")
    lines += ["", "Layout runs", ""]
    for level, results in runs.items():
        database = os.path.join(results, "6_final.odb")
        lines.append(f"{level:9} {results}")
        lines.append(f"{'':9} 6_final.odb {sha256(database)}, written {written(database)}")
    lines += ["", "Files", "", f"{'bytes':>11}  {'sha256':64}  {'run':9} file"]
    count = 0
    beside = []
    for root, folders, names in sorted(os.walk(folder)):
        # a folder with a manifest of its own is another hand-off, such as a speed grade's
        for inner in sorted(folders):
            if os.path.isfile(os.path.join(root, inner, "MANIFEST.txt")):
                beside.append(os.path.relpath(os.path.join(root, inner), folder))
        folders[:] = sorted(inner for inner in folders
                            if not os.path.isfile(os.path.join(root, inner, "MANIFEST.txt")))
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative == "MANIFEST.txt":
                continue
            level = next((level for level in runs if os.path.basename(path).startswith(level)), "-")
            lines.append(f"{os.path.getsize(path):>11}  {sha256(path)}  {level:9} {relative}")
            count += 1
    if beside:
        lines += ["", "Beside these, with manifests of their own: " + ", ".join(beside)]
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{folder}/MANIFEST.txt: {count} files, commit {state}")


if __name__ == "__main__":
    main()
