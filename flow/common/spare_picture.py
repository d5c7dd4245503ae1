#!/usr/bin/env python3
"""Picture of a level's placement with its spare groups and revision tie cells marked."""

import argparse
import re
import struct
import zlib

COLOURS = {
    "macro": (120, 120, 120),
    "cell": (190, 200, 215),
    "spare": (220, 30, 30),
    "revision": (30, 60, 230),
    "keepout": (250, 190, 60),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--keepout", action="append", default=[], help="x0,y0,x1,y1 in um")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        for match in re.finditer(r"^MACRO (\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0]) * scale) - grow)
        right = min(width - 1, int((x1 - die[0]) * scale) + grow)
        top = max(0, int((die[3] - y1) * scale) - grow)
        bottom = min(height - 1, int((die[3] - y0) * scale) + grow)
        for y in range(top, bottom + 1):
            row = y * width * 3
            pixels[row + left * 3:row + (right + 1) * 3] = bytes(colour) * (right - left + 1)

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    marked = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes or "fill" in master or "decap" in master:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / units, int(y) / units
        if h > 10.0:
            fill(x0, y0, x0 + w, y0 + h, COLOURS["macro"])
        elif name.startswith("spare_g"):
            marked.append((x0, y0, x0 + w, y0 + h, COLOURS["spare"]))
        elif name.startswith("u_registers.u_revision"):
            marked.append((x0, y0, x0 + w, y0 + h, COLOURS["revision"]))
        else:
            fill(x0, y0, x0 + w, y0 + h, COLOURS["cell"])
    for box in args.keepout:
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            fill(*edge, COLOURS["keepout"])
    for x0, y0, x1, y1, colour in marked:
        fill(x0, y0, x1, y1, colour, grow=1)
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
