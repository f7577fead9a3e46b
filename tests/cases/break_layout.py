#!/usr/bin/env python3
# Broken copies of layout files, for showing that each own check fails
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()

if kind == "withdrawn":
    # one pool memory becomes the withdrawn shape
    text = re.sub(r"^(\s*)fakeram7_128x64\b", r"\1fakeram_256x64", text, count=1, flags=re.M)

elif kind == "rows":
    # The rows of the north half go, so the core is half as tall.
    rows = re.findall(r"^ROW .*$", text, flags=re.M)
    heights = sorted({int(row.split()[4]) for row in rows})
    cut = heights[len(heights) // 2]
    text = "\n".join(line for line in text.split("\n")
                     if not (line.startswith("ROW ") and int(line.split()[4]) >= cut))

elif kind == "channels":
    # The east pool moves 4 um further east and a cell goes into the first channel.
    pools = [match for match in re.finditer(r"^(\s*- (\S+) (\S+) \+ FIXED \( )(\d+) (\d+)( \).*)$", text, re.M)
             if "u_pool" in match.group(2)]
    pools.sort(key=lambda match: int(match.group(4)))
    east = pools[-1]
    text = text[:east.start()] + f"{east.group(1)}{int(east.group(4)) + 4000} {east.group(5)}{east.group(6)}" \
        + text[east.end():]
    cell = re.search(r"^(\s*- \S+ \S+_ASAP7_75t_\w+ \+ PLACED \( )(\d+) (\d+)( \).*)$", text, re.M)
    x = int(pools[1].group(4)) - 5000
    y = int(pools[0].group(5)) + 50000
    text = text[:cell.start()] + f"{cell.group(1)}{x} {y}{cell.group(4)}" + text[cell.end():]

elif kind == "slvt":
    # every RVT cell becomes SLVT
    text = re.sub(r"(_ASAP7_75t_)R\b", r"\1SL", text)

elif kind == "hold":
    # Every second cell takes a hold buffer's name.
    count = 0

    def rename(match):
        global count
        count += 1
        return f"{match.group(1)}hold{900000 + count} (" if count % 2 == 0 else match.group(0)

    text = re.sub(r"^(\s*\w+_ASAP7_75t_\w+ )\\?\S+ \(", rename, text, flags=re.M)

elif kind == "landings":
    # Every fifth M4-to-M5 supply via of the memories moves 0.2 um north, off its bar.
    count = 0

    def shift(match):
        global count
        count += 1
        if count % 5:
            return match.group(0)
        return f"( {match.group(1)} {int(match.group(2)) + 200} ) {match.group(3)}"

    text = re.sub(r"\( (-?\d+) (-?\d+) \) (via4_5_\d+_96\S*)", shift, text)

else:
    sys.exit(f"unknown kind {kind}")

open(target, "w").write(text)
