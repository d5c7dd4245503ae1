#!/usr/bin/env python3
"""Counts a shift-mode timing model's arcs from every scan input and to every scan output, and fails where a scan port
that the level's functional model names has none, or where the two models cannot be told apart."""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_model(path):
    """Returns the library name, the cell names and, for each pin, its direction and timing groups."""
    library = None
    cells = []
    pins = {}
    stack = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            parent = stack[-1] if stack else (None, None)
            if kind == "library" and not stack:
                library = name
            elif kind == "cell" and parent[0] == "library":
                cells.append(name)
            elif kind == "pin" and parent[0] in ("cell", "bus"):
                pins[name] = {"direction": None, "timing": []}
            elif kind == "timing" and parent[0] == "pin" and parent[1] in pins:
                pins[parent[1]]["timing"].append({"related_pin": None, "timing_type": "combinational"})
            stack.append((kind, name))
            line = line[group.end():]
        attribute = ATTRIBUTE.match(line)
        if attribute and len(stack) > 1:
            key, value = attribute.groups()
            kind, name = stack[-1]
            if kind == "pin" and key == "direction" and name in pins:
                pins[name]["direction"] = value
            elif kind == "timing" and key in ("related_pin", "timing_type") and stack[-2][1] in pins:
                pins[stack[-2][1]]["timing"][-1][key] = value
        if "{" in line:
            raise ValueError(f"{path}:{number}: unparsed line")
        for _ in range(line.count("}")):
            if not stack:
                raise ValueError(f"{path}:{number}: unbalanced braces")
            stack.pop()
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open at the end")
    if library is None:
        raise ValueError(f"{path}: no library group")
    return library, cells, pins


def bit(name, bus):
    return re.fullmatch(re.escape(bus) + r"(\[\d+\])?", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shift", type=Path, help="shift-mode model")
    parser.add_argument("--functional", type=Path, required=True, help="functional model of the same level and corner")
    parser.add_argument("--scan-in", default="dft_scan_in")
    parser.add_argument("--scan-out", default="dft_scan_out")
    args = parser.parse_args()

    for path in (args.shift, args.functional):
        if not path.is_file():
            print(f"handoff_scan_arcs: FAIL cannot read {path}")
            return 1
    try:
        shift_library, shift_cells, shift_pins = read_model(args.shift)
        functional_library, functional_cells, functional_pins = read_model(args.functional)
    except ValueError as error:
        print(f"handoff_scan_arcs: FAIL {error}")
        return 1

    faults = []
    if shift_library == functional_library:
        faults.append(f"library name {shift_library} is the functional model's too")
    if shift_cells != functional_cells or len(shift_cells) != 1:
        faults.append(f"cells {shift_cells}, the functional model has {functional_cells}")
    for name, pin in sorted(functional_pins.items()):
        if name not in shift_pins:
            faults.append(f"pin {name} of the functional model is missing")
        elif shift_pins[name]["direction"] != pin["direction"]:
            faults.append(f"pin {name} is {shift_pins[name]['direction']}, {pin['direction']} in the functional model")

    scan_in = sorted((name for name in functional_pins if bit(name, args.scan_in)), key=lambda n: (len(n), n))
    scan_out = sorted((name for name in functional_pins if bit(name, args.scan_out)), key=lambda n: (len(n), n))
    if not scan_in or not scan_out:
        faults.append(f"the functional model has {len(scan_in)} {args.scan_in} and {len(scan_out)} {args.scan_out} pins")

    # an input counts its own setup and hold checks and every combinational arc that names it
    arcs_in = 0
    arcs_out = 0
    rows = []
    for name in scan_in:
        checks = [arc["timing_type"] for arc in shift_pins.get(name, {"timing": []})["timing"]]
        through = sum(1 for other in shift_pins.values() for arc in other["timing"]
                      if name in (arc["related_pin"] or "").split())
        setup = sum(1 for kind in checks if kind.startswith(("setup", "recovery")))
        hold = sum(1 for kind in checks if kind.startswith(("hold", "removal")))
        rows.append(f"{name}: {setup} setup, {hold} hold, {through} combinational")
        arcs_in += setup + hold + through
        if setup + through == 0:
            faults.append(f"no setup arc from {name}")
        if hold + through == 0:
            faults.append(f"no hold arc from {name}")
    for name in scan_out:
        arcs = shift_pins.get(name, {"timing": []})["timing"]
        edges = sum(1 for arc in arcs if arc["timing_type"].endswith("_edge"))
        rows.append(f"{name}: {edges} clock to output, {len(arcs) - edges} other")
        arcs_out += len(arcs)
        if not arcs:
            faults.append(f"no arc to {name}")

    for row in rows:
        print(f"handoff_scan_arcs:   {row}")
    print(f"handoff_scan_arcs: {args.shift.name} ({shift_library}): "
          f"{arcs_in} arcs from {len(scan_in)} {args.scan_in} pins, {arcs_out} arcs to {len(scan_out)} {args.scan_out} pins")
    for fault in faults:
        print(f"handoff_scan_arcs: FAIL {fault}")
    if faults:
        return 1
    print(f"handoff_scan_arcs: PASS {args.shift}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
