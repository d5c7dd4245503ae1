#!/usr/bin/env python3
"""Spacing beside wide TopMetal2 lines in a GDS: a line wider than 5 um keeps 5 um from any TopMetal2 shape that runs
beside it for over 50 um (the kit's TM2.bR), supply straps and rings included."""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    parser.add_argument("--show", type=int, default=20, help="violations to list")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"topmetal2_spacing: FAIL cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top) if args.top else (layout.top_cell() if len(layout.top_cells()) == 1 else None)
    if top is None:
        names = ", ".join(cell.name for cell in layout.top_cells())
        print(f"topmetal2_spacing: FAIL name the top cell with --top ({names})")
        return 1
    dbu = layout.dbu
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        print(f"topmetal2_spacing: FAIL {args.gds} has no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]}")
        return 1

    # every TopMetal2 shape of the hierarchy, merged, then the parts of it wider than 5 um
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"topmetal2_spacing: FAIL no TopMetal2 shape in {top.name}")
        return 1
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    # A run counts only beyond 50 um, so the least projection is one database unit over it. The check runs from all
    # shapes towards the wide parts: the other way round, each wide part is shielded by its own copy among all shapes.
    pairs = metal.separation_check(wide, int(round(SPACE / dbu)), False, db.Region.Euclidian, None,
                                  int(round(RUN / dbu)) + 1, None)
    box = metal.bbox()
    lines = [polygon.bbox() for polygon in metal.each() if polygon.is_box()]
    widest = max((min(line.width(), line.height()) * dbu for line in lines), default=0.0)
    print(f"{top.name}: {metal.count()} TopMetal2 polygons over {box.width() * dbu:.1f} x {box.height() * dbu:.1f} um, "
          f"{metal.area() * dbu * dbu:.0f} um2, the widest of {len(lines)} plain lines {widest:.2f} um; "
          f"{wide.count()} parts wider than {WIDE} um")

    found = list(pairs.each())
    for pair in found[:args.show]:
        first, second = pair.first, pair.second
        run = max(first.length(), second.length()) * dbu
        centre = pair.bbox().center()
        print(f"FAIL space {pair.distance() * dbu:.2f} um over a run of {run:.1f} um "
              f"at ({centre.x * dbu:.1f}, {centre.y * dbu:.1f})")
    if found:
        print(f"topmetal2_spacing: FAIL ({len(found)} {'place' if len(found) == 1 else 'places'} under {SPACE} um "
              f"beside a line over {WIDE} um wide)")
        return 1
    print(f"topmetal2_spacing: PASS (no TopMetal2 shape within {SPACE} um of a line over {WIDE} um wide "
          f"for more than {RUN} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
