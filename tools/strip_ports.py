#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports made inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    declaration = re.compile(r'^(\s*)output(\s+\[[^\]]+\])?\s+' + re.escape(port) + r'\s*;', re.M)
    if not declaration.search(text):
        sys.exit(f'{source}: no output {port}')
    text = declaration.sub(lambda m: f'{m.group(1)}wire{m.group(2) or ""} {port};', text, count=1)
    header = re.compile(r'(module\s+\S+\s*\()(.*?)(\);)', re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(',')]
    kept = [name for name in names if name != port]
    if len(kept) == len(names):
        sys.exit(f'{source}: {port} is not in the port list')
    text = text[:match.start(2)] + ',\n    '.join(kept) + text[match.end(2):]

open(target, 'w').write(text)
