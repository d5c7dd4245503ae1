#!/usr/bin/env python3
"""Draws the changed area of the ECO's final DEF as a PNG: cell outlines, every net's wires in grey, the touched
nets' wires in colour by layer, and the cells that the change took into use filled."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "lbist_top"))
from congestion_map import write_png  # noqa: E402

CELL = (205, 205, 205)
USED = (200, 0, 0)
WIRE = (228, 228, 228)
LAYERS = {"Metal1": (120, 120, 120), "Metal2": (0, 90, 220), "Metal3": (0, 160, 60), "Metal4": (230, 120, 0),
          "Metal5": (170, 0, 170), "TopMetal1": (0, 170, 190)}


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--touched", required=True, help="file with the touched nets' names")
    parser.add_argument("--cells", required=True, help="regular expression of the cells taken into use")
    parser.add_argument("--center", required=True, help="x,y of the picture's centre in um")
    parser.add_argument("--size", default="500,340", help="width,height in um")
    parser.add_argument("--scale", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = cell_sizes(args.lef)
    cx, cy = (float(v) for v in args.center.split(","))
    span_x, span_y = (float(v) for v in args.size.split(","))
    x0, y0 = cx - span_x / 2, cy - span_y / 2
    width, height = int(span_x / args.scale), int(span_y / args.scale)
    pixels = bytearray([255] * width * height * 3)

    def put(x, y, colour):
        px, py = int((x - x0) / args.scale), int((y - y0) / args.scale)
        if 0 <= px < width and 0 <= py < height:
            at = ((height - 1 - py) * width + px) * 3
            pixels[at:at + 3] = bytes(colour)

    def segment(a, b, colour, thick):
        steps = int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) / args.scale) + 1
        for step in range(steps + 1):
            x = a[0] + (b[0] - a[0]) * step / steps
            y = a[1] + (b[1] - a[1]) * step / steps
            for dx in range(-thick, thick + 1):
                for dy in range(-thick, thick + 1):
                    put(x + dx * args.scale, y + dy * args.scale, colour)

    def rectangle(box, colour, fill):
        bx0, by0, bx1, by1 = box
        if bx1 < x0 or bx0 > x0 + span_x or by1 < y0 or by0 > y0 + span_y:
            return
        if fill:
            y = by0
            while y <= by1:
                segment((bx0, y), (bx1, y), colour, 0)
                y += args.scale
        else:
            for a, b in (((bx0, by0), (bx1, by0)), ((bx1, by0), (bx1, by1)), ((bx1, by1), (bx0, by1)),
                         ((bx0, by1), (bx0, by0))):
                segment(a, b, colour, 0)

    used = []
    pattern = r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, section(text, "COMPONENTS"), re.M):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (float(x) / units, float(y) / units, float(x) / units + w, float(y) / units + h)
        if re.fullmatch(args.cells, name):
            used.append(box)
        rectangle(box, CELL, False)

    touched = set(Path(args.touched).read_text().split())
    drawn = 0
    for entry in section(text, "NETS").split(";\n"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head or "+ ROUTED" not in entry:
            continue
        mine = head.group(1) in touched
        for piece in entry[entry.index("+ ROUTED") + 8:].split(" NEW "):
            words = piece.split()
            if not words or words[0] not in LAYERS:
                continue
            points = []
            last = (0.0, 0.0)
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                points.append(point)
                last = point
            for a, b in zip(points, points[1:]):
                segment(a, b, LAYERS[words[0]] if mine else WIRE, 1 if mine else 0)
            if mine:
                drawn += 1
    for box in used:
        rectangle(box, USED, True)
    if not used or not drawn:
        sys.exit(f"eco picture: {len(used)} cells taken into use and {drawn} touched wire pieces in the area")
    write_png(args.png, width, height, pixels)
    print(f"eco picture: {len(used)} cells taken into use, {drawn} wire pieces of touched nets, in {args.png}")


if __name__ == "__main__":
    main()
