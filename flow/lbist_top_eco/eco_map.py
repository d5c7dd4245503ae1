#!/usr/bin/env python3
"""Draws the ECO's cells over the blocks of the final DEF as a PNG, with a line from each new cell to every cell
that shares a net with it."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "lbist_top"))
from congestion_map import blocks, macro_sizes, write_png  # noqa: E402

SCALE = 2.0
BLOCK_GREY = (200, 200, 200)
OUTLINE = (90, 90, 90)
NEW_CELL = (200, 0, 0)
REGISTER = (0, 120, 0)
LINK = (60, 90, 230)


def components(text, units):
    places = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, x, y in re.findall(r"^\s*- (\S+) \S+\s.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[name] = (float(x) / units, float(y) / units)
    return places


def nets(text):
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for body in re.split(r"\n\s*- ", section)[1:]:
        head = body.split("+")[0]
        found[head.split()[0]] = re.findall(r"\( (\S+) \S+ \)", head)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="regular expression of the new cells' names")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die, boxes = blocks(args.def_file, macro_sizes(args.lef))
    places = components(text, units)
    new = [name for name in places if re.fullmatch(args.cells, name)]
    if not new:
        sys.exit(f"eco map: no cell of {args.def_file} matches {args.cells}")

    width = int((die[2] - die[0]) / SCALE) + 1
    height = int((die[3] - die[1]) / SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def dot(x, y, colour, radius):
        cx, cy = int(x / SCALE), int(y / SCALE)
        for py in range(max(cy - radius, 0), min(cy + radius + 1, height)):
            for px in range(max(cx - radius, 0), min(cx + radius + 1, width)):
                at = ((height - 1 - py) * width + px) * 3
                pixels[at:at + 3] = bytes(colour)

    def box(area, colour, fill):
        x0, y0, x1, y1 = [int(v / SCALE) for v in area]
        for py in range(max(y0, 0), min(y1 + 1, height)):
            for px in range(max(x0, 0), min(x1 + 1, width)):
                if fill or px in (x0, x1) or py in (y0, y1):
                    at = ((height - 1 - py) * width + px) * 3
                    pixels[at:at + 3] = bytes(colour)

    def line(start, end):
        steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) / SCALE) + 1
        for step in range(steps + 1):
            dot(start[0] + (end[0] - start[0]) * step / steps, start[1] + (end[1] - start[1]) * step / steps, LINK, 0)

    for area in boxes:
        box(area, BLOCK_GREY, True)
        box(area, OUTLINE, False)
    links = 0
    for pins in nets(text).values():
        members = [name for name in pins if name in places]
        for name in members:
            if name not in new:
                continue
            for other in members:
                if other != name:
                    line(places[name], places[other])
                    links += 1
    for name in new:
        dot(*places[name], REGISTER if "$" in name else NEW_CELL, 3)
    write_png(args.png, width, height, pixels)
    print(f"eco map: {len(new)} new cells and {links} links to their nets' cells in {args.png}")


if __name__ == "__main__":
    main()
