#!/usr/bin/env python3
"""Spare cell groups of a level, placed from its global placement, as a table for the flow's spare stage."""

import argparse
import json
import math
import re
import sys

import numpy

SAMPLE_STEP = 10.0


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            inputs = []
            outputs = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
                use = re.search(r"USE\s+(\S+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction and direction.group(1) == "INPUT":
                    inputs.append(pin_name)
                elif direction:
                    outputs.append(pin_name)
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "inputs": inputs,
                "outputs": outputs,
            }
    return masters


def read_def(path, masters):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x, y, orient, count, step = match.groups()
        x0 = int(x) / units
        rows.append((x0, x0 + int(count) * int(step) / units, int(y) / units, orient))
    blocked = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- PLACEMENT\s*(?:\+ \S+\s*)*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blocked.append(tuple(int(value) / units for value in match.groups()))
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            continue
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        cells[unescape(name)] = (master, x, y)
        size = masters.get(master)
        if size and size["height"] > 10.0:
            blocked.append((x, y, x + size["width"], y + size["height"]))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section.group(1), re.M):
            nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return rows, blocked, cells, nets


def free_spans(row, blocked):
    x0, x1, y, _ = row
    spans = [(x0, x1)]
    for bx0, by0, bx1, by1 in blocked:
        if by1 <= y + 1e-6 or by0 >= y + 3.78 - 1e-6:
            continue
        cut = []
        for s0, s1 in spans:
            if bx1 <= s0 or bx0 >= s1:
                cut.append((s0, s1))
                continue
            if bx0 > s0:
                cut.append((s0, bx0))
            if bx1 < s1:
                cut.append((bx1, s1))
        spans = cut
    return spans


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = json.load(open(args.settings))
    masters = read_lef(args.lef)
    rows, blocked, cells, nets = read_def(args.def_file, masters)
    for master in settings["mix"]:
        if master not in masters:
            sys.exit(f"spares: {master} is in no LEF")

    # free sites, sampled along every row
    samples = []
    for row in rows:
        for s0, s1 in free_spans(row, blocked):
            if s1 - s0 < 5.0:
                continue
            count = max(1, int((s1 - s0) / SAMPLE_STEP))
            for k in range(count + 1):
                samples.append((s0 + (s1 - s0) * k / count, row[2] + 1.89))
    if not samples:
        sys.exit("spares: the layout has no free row")
    keepouts = [tuple(box) for box in settings.get("keepout", [])]
    allowed = [point for point in samples if not any(inside(point, box) for box in keepouts)]

    def nearest_allowed(x, y):
        return min(allowed, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)

    anchors = []

    # beside the logic likeliest to change, at the centre of its cells
    for prefix, count in settings.get("near", []):
        pattern = re.compile(prefix)
        members = [(x, y) for name, (master, x, y) in cells.items() if pattern.match(name)]
        if not members:
            sys.exit(f"spares: no placed cell matches {prefix}")
        cx = sum(x for x, _ in members) / len(members)
        cy = sum(y for _, y in members) / len(members)
        spread = settings["near_spread"]
        for k in range(count):
            angle = 2 * math.pi * k / count
            offset = spread if count > 1 else 0.0
            anchors.append(nearest_allowed(cx + offset * math.cos(angle), cy + offset * math.sin(angle)))

    # at both ends of a keep-out, and where the settings name a place inside one
    margin = settings["keepout_margin"]
    for x0, y0, x1, y1 in keepouts if settings.get("keepout_ends", True) else []:
        for x in (x0 - margin, x1 + margin):
            anchors.append(nearest_allowed(x, (y0 + y1) / 2))
    for x, y in settings.get("keepout_groups", []):
        anchors.append(min(samples, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2))

    # a grid of columns over the free rows: in each column, groups spread evenly along every free stretch
    pitch_x, pitch_y = settings["pitch"]
    x_low = min(row[0] for row in rows)
    x_high = max(row[1] for row in rows)
    columns = max(1, round((x_high - x_low) / pitch_x))
    column_xs = settings.get("extra_columns", []) + [x_low + (i + 0.5) * (x_high - x_low) / columns for i in range(columns)]
    for x in column_xs:
        free_ys = sorted(p[1] for p in allowed if abs(p[0] - x) <= SAMPLE_STEP)
        stretches = []
        for y in free_ys:
            if stretches and y - stretches[-1][1] <= 3 * 3.78:
                stretches[-1][1] = y
            else:
                stretches.append([y, y])
        for y0, y1 in stretches:
            count = max(1, math.ceil((y1 - y0) / pitch_y))
            for k in range(count):
                y = y0 + (k + 0.5) * (y1 - y0) / count
                point = nearest_allowed(x, y)
                if any(math.hypot(point[0] - a[0], point[1] - a[1]) < settings["nearest_group"] for a in anchors):
                    continue
                anchors.append(point)

    # then, while a free site is out of reach, the free place that brings the most such sites within reach
    reach = settings["reach"]
    points = numpy.array(samples if settings.get("keepout_covered", True) else allowed)
    near_anchor = numpy.full(len(points), numpy.inf)
    for a in anchors:
        near_anchor = numpy.minimum(near_anchor, numpy.hypot(points[:, 0] - a[0], points[:, 1] - a[1]))
    candidates = numpy.array(allowed)[::3]
    while True:
        uncovered = points[near_anchor > reach]
        if not len(uncovered):
            break
        best = None
        for start in range(0, len(candidates), 2000):
            chunk = candidates[start:start + 2000]
            reached = numpy.hypot(chunk[:, None, 0] - uncovered[None, :, 0], chunk[:, None, 1] - uncovered[None, :, 1]) <= reach
            counts = reached.sum(axis=1)
            k = int(counts.argmax())
            if best is None or counts[k] > best[0]:
                best = (counts[k], tuple(chunk[k]))
        if best[0] == 0:
            sys.exit(f"spares: {len(uncovered)} free sites, such as {tuple(uncovered[0])}, are out of reach of every "
                     f"allowed place")
        anchors.append(best[1])
        near_anchor = numpy.minimum(near_anchor, numpy.hypot(points[:, 0] - best[1][0], points[:, 1] - best[1][1]))

    # the cells of each group in a few rows around its anchor, then the tie connections
    row_height = 3.78
    site = 0.48
    row_ys = sorted({row[2] for row in rows})
    fanout = settings["tie_fanout"]
    lines_out = []
    total_area = 0.0
    for number, (ax, ay) in enumerate(sorted(anchors, key=lambda a: (round(a[1]), a[0]))):
        group = f"g{number:03d}"
        members = []
        for master, count in settings["mix"].items():
            role = re.sub(r"^sg13g2_", "", master)
            role = re.sub(r"_\d+$", "", role)
            for k in range(count):
                members.append((f"spare_{group}_{role}_{k}", master))
        low = [(name, pin) for name, master in members for pin in masters[master]["inputs"] if pin not in settings["high_pins"]]
        high = [(name, pin) for name, master in members for pin in masters[master]["inputs"] if pin in settings["high_pins"]]
        ties = []
        for kind, loads, master, pin in (("low", low, "sg13g2_tielo", "L_LO"), ("high", high, "sg13g2_tiehi", "L_HI")):
            for k in range((len(loads) + fanout - 1) // fanout):
                tie = f"spare_{group}_tie{kind}_{k}"
                ties.append((tie, master))
                net = f"spare_{group}_{kind}_{k}"
                lines_out.append(f"net,{net},{tie},{pin}")
                for inst, load_pin in loads[k * fanout:(k + 1) * fanout]:
                    lines_out.append(f"load,{net},{inst},{load_pin}")
        members = ties + members
        total_area += sum(masters[master]["width"] * masters[master]["height"] for _, master in members)

        # cells in settings["rows"] rows, widest first, each row centred on the anchor
        stack = settings["rows"]
        base = min(range(len(row_ys)), key=lambda k: abs(row_ys[k] + row_height / 2 - ay))
        base = max(0, min(len(row_ys) - stack, base - stack // 2))
        filled = [0.0] * stack
        placed = [[] for _ in range(stack)]
        for name, master in sorted(members, key=lambda m: -masters[m[1]]["width"]):
            k = filled.index(min(filled))
            placed[k].append((name, master))
            filled[k] += masters[master]["width"]
        for k in range(stack):
            x = ax - filled[k] / 2
            x = math.floor(x / site) * site
            for name, master in placed[k]:
                lines_out.append(f"cell,{name},{master},{x:.2f},{row_ys[base + k]:.2f},{group}")
                x += masters[master]["width"]

    # cells kept together beside the registers they feed, such as the revision's tie cells
    for cluster in settings.get("clusters", []):
        pattern = re.compile(cluster["cells"])
        members = [(name, master) for name, (master, x, y) in cells.items() if pattern.match(name)]
        registers = [(name, master) for name, (master, x, y) in cells.items() if re.match(cluster["near"], name)]
        if not members or not registers:
            sys.exit(f"spares: the cluster {cluster['cells']} beside {cluster['near']} finds no cell")
        cx = sum(cells[name][1] for name, _ in registers) / len(registers)
        cy = sum(cells[name][2] for name, _ in registers) / len(registers)
        cx, cy = nearest_allowed(cx, cy)

        # the gates that read each bit come along, so that the tie cells stand beside their loads
        bit = {name: int(re.search(r"\[(\d+)\]", name).group(1)) for name, _ in members + registers}
        loads = []
        for net, pins in nets.items():
            found = re.fullmatch(cluster["loads_of"], net)
            if not found:
                continue
            for inst, pin in pins:
                if inst in cells and inst not in bit and not pattern.match(inst):
                    bit[inst] = int(found.group(1))
                    loads.append((inst, cells[inst][0]))
        if not loads:
            sys.exit(f"spares: no net matches {cluster['loads_of']} or none has a load")

        # each bit's register, the gates that read it and its tie cells, in order of the bit
        order = {name: 1 for name, _ in members} | {name: 0 for name, _ in loads} | {name: 2 for name, _ in registers}
        members = sorted(members + registers + loads, key=lambda m: (bit[m[0]], order[m[0]], m[0]))

        # a bit's cells stay side by side in one row, the bits dealt over the rows in turn, in rows that span them all
        stack = cluster["rows"]
        bits = sorted(set(bit[name] for name, _ in members))
        widest = max(sum(masters[m]["width"] for name, m in members if bits.index(bit[name]) % stack == k)
                     for k in range(stack))

        def spans(k):
            return any(row[2] == row_ys[k] and row[0] <= cx - widest / 2 - site and row[1] >= cx + widest / 2 + site
                       for row in rows)
        bases = [k for k in range(len(row_ys) - stack + 1) if all(spans(k + j) for j in range(stack))]
        if not bases:
            sys.exit(f"spares: no {stack} rows span the cluster {cluster['cells']} at x {cx:.1f}")
        base = min(bases, key=lambda k: abs(row_ys[k] + stack * row_height / 2 - cy))
        for k in range(stack):
            row = [m for m in members if bits.index(bit[m[0]]) % stack == k]
            x = math.floor((cx - sum(masters[m]["width"] for _, m in row) / 2) / site) * site
            for name, master in row:
                lines_out.append(f"move,{name},{master},{x:.2f},{row_ys[base + k]:.2f},cluster")
                x += masters[master]["width"]

    with open(args.out, "w") as out:
        out.write("\n".join(lines_out) + "\n")
    def farthest(points):
        return max(min(math.hypot(p[0] - a[0], p[1] - a[1]) for a in anchors) for p in points)

    print(f"spares: {len(anchors)} groups, {total_area:.0f} um2, free sites outside the keep-outs within "
          f"{farthest(allowed):.1f} um of a group anchor, all free sites within {farthest(samples):.1f} um")


if __name__ == "__main__":
    main()
