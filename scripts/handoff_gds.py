#!/usr/bin/env python3
"""Lists the cells of a level's GDS for its hand-off and fails where one has no layout that its source would give it."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = count
    return shapes, cell.child_instances()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", type=Path, action="append", default=[],
                        help="GDS of the kit's cells, whose own empty cells may stay empty")
    parser.add_argument("--macro", type=Path, action="append", default=[],
                        help="GDS of a macro of the kit, whose own empty cells may stay empty")
    parser.add_argument("--block", type=Path, action="append", default=[],
                        help="GDS of a hardened block, whose top cell must be merged unchanged")
    parser.add_argument("--box", action="append", default=[], help="black box drawn from its abstract")
    parser.add_argument("--reference", action="append", default=[],
                        help="macro of the kit that may stay a reference without layout")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.gds] + args.cells + args.macro + args.block:
        if not path.is_file():
            print(f"handoff_gds: FAIL cannot read {path}")
            return 1
    layout = load(args.gds)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected only {args.top}")

    # The merge renames a macro's inner cell that clashes with one already read to NAME_MACRO.
    kinds = {}
    may_be_empty = set()
    for path in args.cells:
        for cell in load(path).each_cell():
            kinds.setdefault(cell.name, "kit cell")
            if cell.is_empty():
                may_be_empty.add(cell.name)
    for path in args.macro:
        source = load(path)
        macro = source.top_cell().name
        kinds[macro] = "kit macro"
        for cell in source.each_cell():
            for name in (cell.name, f"{cell.name}_{macro}"):
                kinds.setdefault(name, f"inside {macro}")
                if cell.is_empty():
                    may_be_empty.add(name)
    for path in args.block:
        source = load(path)
        origin = source.top_cell()
        kinds[origin.name] = "block"
        merged = layout.cell(origin.name)
        if merged is None:
            faults.append(f"block {origin.name} of {path} is not in the GDS")
        elif content(layout, merged) != content(source, origin) or merged.bbox() != origin.bbox():
            faults.append(f"block {origin.name} differs from {path}")
    for name in args.box:
        kinds[name] = "black box, pins of its abstract"
    kinds[args.top] = "top"

    rows = []
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        shapes, children = content(layout, cell)
        kind = kinds.get(cell.name, "via" if cell.name.startswith("VIA_") else "own")
        if cell.is_ghost_cell():
            state = "reference without layout"
            if cell.name not in args.reference:
                faults.append(f"cell {cell.name} is referenced but has no layout")
        elif cell.is_empty():
            state = "empty"
            if cell.name not in may_be_empty:
                faults.append(f"cell {cell.name} is empty, and not so in its source")
        else:
            state = f"{sum(shapes.values())} shapes, {children} instances"
        if cell.name in args.box and not shapes:
            faults.append(f"black box {cell.name} has no pin shapes")
        rows.append((cell.name, kind, state))
    for name in args.box:
        if layout.cell(name) is None:
            faults.append(f"black box {name} is not in the GDS")

    width = max(len(row[0]) for row in rows)
    kind_width = max(len(row[1]) for row in rows)
    lines = [f"{name:<{width}}  {kind:<{kind_width}}  {state}" for name, kind, state in rows]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")

    counts = {}
    for _, kind, state in rows:
        key = f"{kind}, {state}" if state in ("empty", "reference without layout") else kind
        counts[key] = counts.get(key, 0) + 1
    for key, count in sorted(counts.items()):
        print(f"handoff_gds: {count:5d} {key}")
    for fault in faults:
        print(f"handoff_gds: FAIL {fault}")
    if faults:
        return 1
    print(f"handoff_gds: PASS {args.gds}, {len(rows)} cells listed in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
