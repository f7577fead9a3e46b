#!/usr/bin/env python3
"""Top GDS with the layouts of its hardened blocks in it.

Usage: merge_block_gds.py TOP.gds OUT.gds --block NAME=BLOCK.gds [--block ...] [--allow-empty REGEX]
"""
import argparse
import re
import shutil
import sys

import klayout.db as db


def is_empty(layout, cell):
    return cell.child_cells() == 0 and not any(cell.shapes(layer).size() for layer in layout.layer_indexes())


def geometry(layout, cell):
    """{(layer, datatype): (region, texts)} of one cell's own shapes; repeated shapes count once."""
    found = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        texts = {(shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                 for shape in shapes.each(db.Shapes.STexts)}
        found[(info.layer, info.datatype)] = (db.Region(shapes), texts)
    return found


def placements(cell):
    return {(instance.cell.name, str(instance.dcplx_trans), instance.size()) for instance in cell.each_inst()}


def differences(top, merged, block, source):
    """Cells and layers in which the block's cell in the top differs from the block's own layout."""
    found = []
    below = {top.cell(index).name: top.cell(index) for index in merged.called_cells()}
    below[merged.name] = merged
    own = {block.cell(index).name: block.cell(index) for index in source.called_cells()}
    own[source.name] = source
    for name in sorted(set(below) ^ set(own)):
        found.append(f"cell {name} only in {'the top' if name in below else 'the block'}")
    for name in sorted(set(below) & set(own)):
        there, here = geometry(top, below[name]), geometry(block, own[name])
        for layer in sorted(set(there) | set(here)):
            empty = (db.Region(), set())
            (region_there, texts_there), (region_here, texts_here) = there.get(layer, empty), here.get(layer, empty)
            if not (region_there ^ region_here).is_empty() or texts_there != texts_here:
                found.append(f"{name} on {layer[0]}/{layer[1]}")
        if placements(below[name]) != placements(own[name]):
            found.append(f"{name} places other cells")
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    merged_here = []
    for entry in args.block:
        name, path = entry.split("=", 1)
        cell = top.cell(name)
        if cell is None or cell.parent_cells() == 0:
            sys.exit(f"merge_block_gds: {args.top} places no {name}")
        if is_empty(top, cell):
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
            top.read(path, options)
            cell = top.cell(name)
            merged_here.append(name)
        block = db.Layout()
        block.read(path)
        source = block.cell(name)
        if source is None:
            sys.exit(f"merge_block_gds: {path} holds no cell {name}")
        found = differences(top, cell, block, source)
        if found:
            sys.exit(f"merge_block_gds: {name} in {args.top} differs from {path}: {', '.join(found[:20])}")
        copies = sum(1 for instance in top.top_cell().each_inst() if instance.cell.name == name)
        state = "merged here" if name in merged_here else "already in the top's GDS"
        print(f"{name}: {state}, {copies} instances in {top.top_cell().name}, equal to {path}")

    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in top.each_cell() if cell.parent_cells() and is_empty(top, cell))
    refused = [name for name in empty if not allowed.fullmatch(name)]
    if refused:
        sys.exit(f"merge_block_gds: cells without layout: {' '.join(refused)}")
    if empty:
        print(f"cells without layout, as allowed: {' '.join(empty)}")

    if merged_here:
        top.write(args.out)
    else:
        shutil.copyfile(args.top, args.out)


if __name__ == "__main__":
    main()
