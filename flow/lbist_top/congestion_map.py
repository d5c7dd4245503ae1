#!/usr/bin/env python3
"""Draws the global router's congestion report over the blocks of a DEF as a PNG."""

import argparse
import re
import struct
import zlib
from pathlib import Path

SCALE = 4.0
BLOCK_GREY = (200, 200, 200)
OUTLINE = (90, 90, 90)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size and re.search(r"CLASS BLOCK", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def blocks(def_path, sizes):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    found = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+)\s.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        found.append((x0, y0, x0 + width, y0 + height))
    return die, found


def overflows(report):
    text = Path(report).read_text()
    items = []
    pattern = r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)"
    for kind, capacity, usage, over, x0, y0, x1, y1 in re.findall(pattern, text, re.S):
        items.append((kind, int(over), int(capacity), float(x0), float(y0), float(x1), float(y1)))
    return items


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, boxes = blocks(args.def_file, macro_sizes(args.lef))
    width = int((die[2] - die[0]) / SCALE) + 1
    height = int((die[3] - die[1]) / SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def paint(box, colour, fill):
        x0, y0, x1, y1 = [int(v / SCALE) for v in box]
        for y in range(max(y0, 0), min(y1 + 1, height)):
            for x in range(max(x0, 0), min(x1 + 1, width)):
                edge = x in (x0, x1) or y in (y0, y1)
                if fill or edge:
                    at = ((height - 1 - y) * width + x) * 3
                    pixels[at:at + 3] = bytes(OUTLINE if edge and not fill else colour)

    for box in boxes:
        paint(box, BLOCK_GREY, True)
        paint(box, OUTLINE, False)
    totals = {"Horizontal": 0, "Vertical": 0}
    items = overflows(args.report)
    for kind, over, capacity, x0, y0, x1, y1 in items:
        totals[kind] = totals.get(kind, 0) + over
        strength = min(1.0, 0.35 + over / 6.0)
        shade = int(255 * (1 - strength))
        colour = (255, shade, shade) if kind == "Horizontal" else (shade, shade, 255)
        paint((x0, y0, x1, y1), colour, True)
    write_png(args.png, width, height, pixels)
    print(f"congestion map: {len(items)} gcell edges over capacity, "
          f"{totals['Horizontal']} tracks across (red), {totals['Vertical']} upright (blue), in {args.png}")


if __name__ == "__main__":
    main()
