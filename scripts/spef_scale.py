#!/usr/bin/env python3
"""Writes one SPEF for each corner from an extracted one, with every capacitance scaled by the corner's factor."""

import argparse
import sys
from pathlib import Path


def scale_lines(lines, factor):
    section = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            yield line
            continue
        keyword = words[0]
        if keyword in ("*R_NET", "*RI_NET", "*I_NET"):
            raise ValueError(f"line {number}: reduced net {keyword}, which is not scaled")
        if keyword == "*C_UNIT" and line.strip() != "*C_UNIT 1 PF":
            raise ValueError(f"line {number}: capacitance unit '{line.strip()}', not 1 PF")
        if keyword == "*D_NET":
            if len(words) != 3:
                raise ValueError(f"line {number}: unread net header '{line.strip()}'")
            section = None
            yield f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
            continue
        if keyword.startswith("*"):
            section = keyword
            yield line
            continue
        if section == "*CAP":
            if len(words) not in (3, 4):
                raise ValueError(f"line {number}: unread capacitance '{line.strip()}'")
            yield " ".join(words[:-1] + [f"{float(words[-1]) * factor:.6g}"]) + "\n"
            continue
        yield line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=Path, help="the extracted SPEF, in 1 PF")
    parser.add_argument("--corner", action="append", required=True, metavar="FACTOR:FILE",
                        help="capacitance factor of a corner and the SPEF to write for it")
    args = parser.parse_args()

    lines = args.spef.read_text().splitlines(keepends=True)
    if not any(line.startswith("*D_NET") for line in lines):
        print(f"spef_scale: {args.spef} holds no net")
        return 1
    for corner in args.corner:
        factor, _, path = corner.partition(":")
        try:
            text = "".join(scale_lines(lines, float(factor)))
        except ValueError as error:
            print(f"spef_scale: {args.spef}: {error}")
            return 1
        Path(path).write_text(text)
        print(f"spef_scale: {path} with capacitance times {factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
