#!/usr/bin/env python3
"""Checks that a level's timing models order their clock-to-output delays by corner: every output's delay from a clock
edge must be shorter in the fast model than in the typical one, and shorter there than in the slow one."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]*?)"?\s*;')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
EDGES = ("rising_edge", "falling_edge")


def clock_to_output(path):
    """Each clock-edge arc to a pin, as (pin, clock, edge, table) with the smallest and largest delay of the table."""
    arcs = {}
    pin = None
    arc = {}
    table = None
    values = ""
    for line in path.read_text().splitlines():
        if table:
            values += line
            if ");" in line:
                numbers = [float(value) for value in NUMBER.findall(values.partition("values")[2])]
                if not numbers:
                    raise ValueError(f"{path}: table {table} of pin {pin} has no values")
                arc.setdefault("tables", {})[table] = (min(numbers), max(numbers))
                table = None
            continue
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"^\s*timing\s*\(\s*\)", line):
            arc = {"pin": pin}
            arcs.setdefault(pin, []).append(arc)
            continue
        match = ATTRIBUTE.match(line)
        if match:
            arc[match.group(1)] = match.group(2)
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            values = line if ");" not in line else ""
            if ");" in line:
                numbers = [float(value) for value in NUMBER.findall(line.partition("values")[2])]
                arc.setdefault("tables", {})[table] = (min(numbers), max(numbers))
                table = None
    found = {}
    for pin, timings in arcs.items():
        for arc in timings:
            if arc.get("timing_type") in EDGES and arc.get("tables"):
                for table, span in arc["tables"].items():
                    key = (pin, arc.get("related_pin"), arc["timing_type"], table)
                    low, high = found.get(key, span)
                    found[key] = (min(low, span[0]), max(high, span[1]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--typ", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    args = parser.parse_args()

    models = {}
    for corner in ("slow", "typ", "fast"):
        path = getattr(args, corner)
        try:
            models[corner] = clock_to_output(path)
        except (OSError, ValueError) as error:
            print(f"handoff_corners: FAIL {error}")
            return 1
        if not models[corner]:
            print(f"handoff_corners: FAIL {path} has no clock-to-output arc")
            return 1

    faults = []
    keys = set(models["slow"]) | set(models["typ"]) | set(models["fast"])
    for key in sorted(keys):
        missing = [corner for corner in models if key not in models[corner]]
        name = f"{key[3]} of {key[0]} from {key[1]} ({key[2]})"
        if missing:
            faults.append(f"{name} is missing at {', '.join(missing)}")
            continue
        slow, typ, fast = (models[corner][key] for corner in ("slow", "typ", "fast"))
        for bound, label in ((0, "shortest"), (1, "longest")):
            if not fast[bound] < typ[bound] < slow[bound]:
                faults.append(f"{name}: {label} delay fast {fast[bound]:.5f} ns, typ {typ[bound]:.5f} ns, "
                              f"slow {slow[bound]:.5f} ns, not in that order")

    if faults:
        for fault in faults[:20]:
            print(f"handoff_corners: FAIL {fault}")
        if len(faults) > 20:
            print(f"handoff_corners: FAIL {len(faults) - 20} more")
        return 1
    shortest = {corner: min(span[0] for span in models[corner].values()) for corner in models}
    print(f"handoff_corners: PASS {len(keys)} clock-to-output tables ordered fast < typ < slow; shortest delay "
          f"fast {shortest['fast']:.3f} ns, typ {shortest['typ']:.3f} ns, slow {shortest['slow']:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
