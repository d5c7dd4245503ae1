#!/usr/bin/env python3
"""Branch table of the top's clock tree: the tree stage against the routed layout.

Joins two tables of flow/lbist_top/clock_branches.tcl (the tree stage with estimated wires, the routed layout with
extracted ones) with the routed wires of the layout's DEF. For each net of the tree it gives the latency at its sinks
at both stages, the estimated and routed wire length, the routed length against the bounding box of driver and loads,
the layers the routed wire uses and the load per buffer. The estimated length is that of a rectilinear spanning tree
over the net's pins at the tree stage, which the tree's own wire is close to. Each stage's growth of a branch's
latency is split into the part added by its own net and buffer and the part inherited from above.

    clock_branches.py --tree CTS.csv --routed FINAL.csv --def FINAL.def [--depth D] --out TABLE.csv [--rst RECORD.rst]

It fails on a missing or unreadable input, a net of the routed table that the DEF does not route, or an empty table.
"""
import argparse
import csv
import math
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"clock branches: FAIL {text}")
    sys.exit(2)


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no net")
    need = {"net", "depth", "parent", "driver", "master", "driver_x", "driver_y", "loads", "load_x0", "load_y0",
            "load_x1", "load_y1", "max_distance", "wire_cap_pf", "arrival_driver", "sink_min", "sink_max",
            "sink_count", "pins"}
    missing = need - set(rows[0])
    if missing:
        fail(f"{path} lacks the columns {sorted(missing)}")
    return {row["net"]: row for row in rows}


def routed_wires(path, names):
    """Length per layer in um of each named net's routed wire in the DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path} gives no distance units")
    scale = float(units.group(1))
    start = text.find("\nNETS ")
    if start < 0:
        fail(f"{path} has no NETS section")
    end = text.find("\nEND NETS", start)
    lengths = {}
    for block in text[start:end].split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if name not in names:
            continue
        layers = defaultdict(float)
        for piece in re.split(r"\+\s+ROUTED|\bNEW\b", block)[1:]:
            layer = re.match(r"\s*(\S+)", piece).group(1)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    layers[layer] += (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
        lengths[name] = dict(layers)
    return lengths


def spanning_length(pins):
    """Length of a rectilinear minimum spanning tree over 'x:y' points."""
    points = [tuple(float(value) for value in pin.split(":")) for pin in pins.split()]
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    outside = points[1:]
    total = 0.0
    while outside:
        best = min(((abs(a[0] - b[0]) + abs(a[1] - b[1]), b) for a in inside for b in outside))
        total += best[0]
        inside.append(best[1])
        outside.remove(best[1])
    return total


def number(text):
    return float(text) if text not in ("", None) else math.nan


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tree", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--depth", type=int, default=99, help="deepest net in the record's excerpt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", help="record excerpt: the nets down to --depth, as a list table")
    args = parser.parse_args()

    tree = read_table(args.tree)
    routed = read_table(args.routed)
    wires = routed_wires(args.def_file, set(routed))
    unrouted = sorted(name for name in routed if name not in wires and routed[name]["master"] != "port")
    if unrouted:
        fail(f"{len(unrouted)} nets of the routed tree have no routed wire in {args.def_file}, first {unrouted[0]}")

    rows = []
    for name, late in routed.items():
        early = tree.get(name)
        wire = wires.get(name, {})
        routed_length = sum(wire.values())
        box = (number(late["load_x1"]) - number(late["load_x0"]) + number(late["load_y1"]) - number(late["load_y0"]))
        span_x = max(number(late["load_x1"]), number(late["driver_x"])) - min(number(late["load_x0"]),
                                                                                number(late["driver_x"]))
        span_y = max(number(late["load_y1"]), number(late["driver_y"])) - min(number(late["load_y0"]),
                                                                                number(late["driver_y"]))
        estimated = spanning_length(early["pins"]) if early else math.nan
        parent_late = routed.get(late["parent"])
        parent_early = tree.get(early["parent"]) if early else None
        # latency added by this net's driver and the wire into it: the driver's arrival less its parent driver's
        own_late = number(late["arrival_driver"]) - number(parent_late["arrival_driver"]) if parent_late else math.nan
        own_early = (number(early["arrival_driver"]) - number(parent_early["arrival_driver"])
                     if early and parent_early else math.nan)
        layer_text = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(wire.items()))
        rows.append({
            "net": name,
            "depth": int(late["depth"]),
            "parent": late["parent"],
            "driver": late["master"],
            "driver_x": number(late["driver_x"]),
            "driver_y": number(late["driver_y"]),
            "loads": int(late["loads"]),
            "sinks_below": int(late["sink_count"]),
            "tree_sink_min": number(early["sink_min"]) if early else math.nan,
            "tree_sink_max": number(early["sink_max"]) if early else math.nan,
            "routed_sink_min": number(late["sink_min"]),
            "routed_sink_max": number(late["sink_max"]),
            "tree_driver_arrival": number(early["arrival_driver"]) if early else math.nan,
            "routed_driver_arrival": number(late["arrival_driver"]),
            "stage_growth_tree": own_early,
            "stage_growth_routed": own_late,
            "estimated_length": estimated,
            "routed_length": routed_length,
            "max_distance": number(late["max_distance"]),
            "bbox_half_perimeter": span_x + span_y,
            "routed_over_bbox": routed_length / (span_x + span_y) if span_x + span_y > 0 else math.nan,
            "routed_over_estimate": routed_length / estimated if estimated and estimated > 0 else math.nan,
            "tree_wire_cap_pf": number(early["wire_cap_pf"]) if early else math.nan,
            "routed_wire_cap_pf": number(late["wire_cap_pf"]),
            "layers": layer_text,
            "in_tree_stage": "yes" if early else "no",
        })
    if not rows:
        fail("no net in the routed table")
    rows.sort(key=lambda row: (row["depth"], row["driver_y"], row["driver_x"]))
    fields = list(rows[0])
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})
    print(f"clock branches: {len(rows)} nets written to {args.out}")

    if args.rst:
        shown = [row for row in rows if row["depth"] <= args.depth]
        with open(args.rst, "w") as handle:
            handle.write(".. Generated by scripts/clock_branches.py; do not edit.\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            heads = ["net", "depth", "driver at (um)", "loads", "sinks", "sink latency, tree stage (ns)",
                     "sink latency, routed (ns)", "estimated / routed length (um)", "routed / box",
                     "layers (um)"]
            handle.write("   * - " + "\n     - ".join(heads) + "\n")
            for row in shown:
                cells = [f"``{row['net']}``", str(row["depth"]),
                         f"{row['driver']} at {row['driver_x']:.0f}, {row['driver_y']:.0f}", str(row["loads"]),
                         str(row["sinks_below"]),
                         f"{row['tree_sink_min']:.3f} to {row['tree_sink_max']:.3f}",
                         f"{row['routed_sink_min']:.3f} to {row['routed_sink_max']:.3f}",
                         f"{row['estimated_length']:.0f} / {row['routed_length']:.0f}",
                         f"{row['routed_over_bbox']:.2f}", row["layers"] or "-"]
                handle.write("   * - " + "\n     - ".join(cells) + "\n")
        print(f"clock branches: {len(shown)} nets to depth {args.depth} written to {args.rst}")


if __name__ == "__main__":
    main()
