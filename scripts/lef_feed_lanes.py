#!/usr/bin/env python3
"""Rewrites the top-layer obstruction of a block's abstract so that the chip can reach the supply pins on that layer:
the pins and the lanes from the outline's edge to each pin end stay free, the rest of the layer stays blocked."""

import argparse
import re
import sys
from pathlib import Path


def supply_rects(text, layer):
    rects = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = pin.group(2)
        if not re.search(r"USE (POWER|GROUND) ;", body):
            continue
        current = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                current = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found and current == layer:
                rects.append((pin.group(1), tuple(float(value) for value in found.groups())))
    return rects


def free_area(pins, width, height, reach):
    free = []
    for _, (x0, y0, x1, y1) in pins:
        free.append((x0, y0, x1, y1))
        if x0 <= reach:
            free.append((0.0, y0, x0, y1))
        if width - x1 <= reach:
            free.append((x1, y0, width, y1))
        if y0 <= reach:
            free.append((x0, 0.0, x1, y0))
        if height - y1 <= reach:
            free.append((x0, y1, x1, height))
    return [rect for rect in free if rect[2] > rect[0] and rect[3] > rect[1]]


def blocked(free, width, height):
    """The outline less the free rectangles, as rectangles in horizontal slabs."""
    edges = sorted({0.0, height} | {rect[1] for rect in free} | {rect[3] for rect in free})
    rects = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in free if rect[1] <= bottom and rect[3] >= top)
        x = 0.0
        for start, end in spans:
            if start > x:
                rects.append((x, bottom, start, top))
            x = max(x, end)
        if x < width:
            rects.append((x, bottom, width, top))
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--reach", type=float, default=20.0, help="largest gap from a pin end to the outline, in um")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    text = args.lef.read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"lef_feed_lanes: FAIL {args.lef} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = supply_rects(text, args.layer)
    if not pins:
        sys.exit(f"lef_feed_lanes: FAIL {args.lef} has no supply pin on {args.layer}")
    whole = re.compile(r"(^\s*LAYER %s ;\n)\s*RECT\s+0 0 \S+ \S+ ;\n" % re.escape(args.layer), re.M)
    obstruction = text[text.find("\n  OBS\n"):]
    if text.find("\n  OBS\n") < 0 or not whole.search(obstruction):
        sys.exit(f"lef_feed_lanes: FAIL {args.lef} has no obstruction of the whole outline on {args.layer}")

    rects = blocked(free_area(pins, width, height, args.reach), width, height)
    lines = "".join(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n" for x0, y0, x1, y1 in rects)
    start = text.find("\n  OBS\n")
    text = text[:start] + whole.sub(lambda found: found.group(1) + lines, text[start:], count=1)
    args.output.write_text(text)
    print(f"lef_feed_lanes: {len(pins)} supply pin shapes on {args.layer} left free with their lanes to the outline, "
          f"{len(rects)} obstruction rectangles")


if __name__ == "__main__":
    main()
