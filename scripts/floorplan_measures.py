#!/usr/bin/env python3
"""Floorplan figures measured on the routed layout: utilization of the engine and of each placement area of the top,
the spare cells of both levels and the revision's tie cells, clock insertion delay and skew of both levels with
extracted parasitics, the channel between neighbouring engines, and the alarm latency from the top testbench."""

import argparse
import concurrent.futures
import functools
import json
import math
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import numpy

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from kit_corners import corner_libs, pick_spef  # noqa: E402

CHANNEL_WIDTH = 40.0
EDGE_SKEW = 0.3
TOP_SPREAD = 0.20
TOP_SPREAD_GROWTH = 0.05
ALARM_CYCLES = 6
FILLERS = ("sg13g2_fill", "sg13g2_decap")
CLOCK_GATES = ("sg13g2_slgcp",)
SRAMS = ("RM_IHPSG13_",)
UNCOUNTED = FILLERS + ("lbist_engine", "vt_monitor", "RM_IHPSG13")
SRAM_LIBS = ("RM_IHPSG13_1P_512x64_c2_bm_bist_{sram}.lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_{sram}.lib")
EDGE_PORTS = "chan_in* chan_out* dom_*"

SPARE_REACH = 150.0
SPARE_SHARE = (0.01, 0.03)
FANOUT = 8
SAMPLED_SITE = 4
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_ROLES = {"tielow": "sg13g2_tielo", "tiehigh": "sg13g2_tiehi"}
HIGH_PINS = ("RESET_B",)
SPARE_NAME = re.compile(r"spare_(g\d{3})_([a-z0-9]+)_\d+")
SPARE_CLASSES = {
    "inverter": r"sg13g2_inv_\d+", "strong buffer": r"sg13g2_buf_(8|16)", "nand2": r"sg13g2_nand2_\d+",
    "nor2": r"sg13g2_nor2_\d+", "and2": r"sg13g2_and2_\d+", "or2": r"sg13g2_or2_\d+",
    "a21oi or o21ai": r"sg13g2_(a21oi|o21ai)_\d+", "xor2": r"sg13g2_xor2_\d+", "mux2": r"sg13g2_mux2_\d+",
    "scan flip-flop with reset": r"sg13g2_sdfrbpq?_\d+"}
KEEPOUT_GROUP_REACH = 15.0
REVISION = "u_registers.u_revision"
REVISION_REACH = 30.0
LOAD_REACH = 10.0
RETURN_DATA = r"u_host_bridge\.return_data_q\[([0-7])\]"
CLOCK_PORT = "clk"
LEAF_REACH = 150.0


class Faults(list):
    def add(self, text):
        self.append(text)
        print(f"FAIL {text}")


class Library:
    """Sizes, classes and signal pins of the LEF masters, and the sizes of the sites."""

    def __init__(self, paths):
        self.sizes, self.sites, self.pins, self.blocks = {}, {}, {}, set()
        for path in paths:
            text = Path(path).read_text()
            for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size:
                    self.sizes[name] = (float(size.group(1)), float(size.group(2)))
                if not re.search(r"^\s*CLASS\s+CORE\b", body, re.M):
                    self.blocks.add(name)
                self.pins[name] = {}
                for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                    if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                        self.pins[name][pin] = direction.group(1) if direction else None
            for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size:
                    self.sites[name] = (float(size.group(1)), float(size.group(2)))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def declared(text, name):
    match = re.search(rf"^{name} (\d+) ;", text, re.M)
    return int(match.group(1)) if match else None


class Layout:
    """Rows, placement blockages and placed instances of a DEF, as boxes in um, and its nets if asked for."""

    def __init__(self, path, library, nets=False):
        text = Path(path).read_text()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.unparsed = []
        self.rows, self.row_sites = [], []
        for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0",
                                                  text, re.M):
            if site not in library.sites:
                raise SystemExit(f"floorplan_measures: FAIL the LEFs give no size of site {site}")
            x0, y0, step = float(x) / units, float(y) / units, float(step) / units
            self.rows.append((x0, y0, x0 + int(count) * step, y0 + library.sites[site][1]))
            self.row_sites.append((x0, y0, step, int(count), library.sites[site][1]))
        self.count("ROW", len(re.findall(r"^ROW ", text, re.M)), len(self.rows))

        # soft and partial blockages only bound the density
        self.blockages, self.hard_blockages = [], []
        for body in re.findall(r"^\s*- PLACEMENT([^;]*);", section(text, "BLOCKAGES"), re.M):
            boxes = [tuple(float(value) / units for value in box)
                     for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
            if not boxes or "POLYGON" in body:
                self.unparsed.append(f"placement blockage{body}")
            self.blockages += boxes
            if not re.search(r"\+ (SOFT|PARTIAL)", body):
                self.hard_blockages += boxes

        self.instances = {}
        self.unsized = set()
        components = re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS"), re.M)
        self.count("COMPONENTS", declared(text, "COMPONENTS"), len(components))
        for name, master, body in components:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
            if not placed:
                continue
            if master not in library.sizes:
                self.unsized.add(master)
                continue
            x, y, orient = placed.groups()
            width, height = library.sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = float(x) / units, float(y) / units
            self.instances[name.replace("\\", "")] = (master, (x0, y0, x0 + width, y0 + height))
        if not self.rows or not self.instances:
            raise SystemExit(f"floorplan_measures: FAIL {path} has no rows or no placed instances")

        # connections of each net, routing left out
        self.scan_chains = section(text, "SCANCHAINS")
        self.nets, self.on_net = {}, {}
        if nets:
            statements = re.findall(r"^\s*- (\S+)([^;]*);", section(text, "NETS"), re.M)
            self.count("NETS", declared(text, "NETS"), len(statements))
            for name, body in statements:
                connections = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", body, 1)[0])
                self.nets[name.replace("\\", "")] = [(instance.replace("\\", ""), pin)
                                                     for instance, pin in connections]
            self.on_net = {connection: net for net, connections in self.nets.items() for connection in connections}
            twice = sum(map(len, self.nets.values())) - len(self.on_net)
            if twice:
                self.unparsed.append(f"{twice} pins on more than one net")

    def count(self, name, declared, parsed):
        if declared is None:
            self.unparsed.append(f"no {name} section")
        elif declared != parsed:
            self.unparsed.append(f"{parsed} of {declared} {name} statements read")

    def of_master(self, pattern):
        return {name: box for name, (master, box) in self.instances.items() if re.fullmatch(pattern, master)}

    def drivers(self, library, net):
        """Connections of a net that are no input of a placed cell: outputs, ties and ports."""
        return [instance for instance, pin in self.nets.get(net, ())
                if library.pins.get(self.instances.get(instance, ("",))[0], {}).get(pin) != "INPUT"]


def region(boxes, scale=1000):
    found = db.Region()
    for x0, y0, x1, y1 in boxes:
        found.insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
    return found


def utilization(layout, areas, macros):
    """Cell area over free row area in each named box; fill and decap cells and the macros do not count."""
    rows = region(layout.rows) - region(layout.blockages) - region(macros)
    cells = region(box for master, box in layout.instances.values() if not master.startswith(UNCOUNTED))
    shares = {}
    for name, box in areas.items():
        area = region([box])
        free = (rows & area).area() / 1e6
        used = (cells & area).area() / 1e6
        shares[name] = (used, free)
    return shares


def measure_layout(args, faults):
    library = Library(args.lef)
    lines = []

    # engine
    engine = Layout(args.engine_def, library)
    if engine.unsized:
        faults.add(f"utilization: no LEF size for {', '.join(sorted(engine.unsized))} in {args.engine_def}")
    x0 = min(row[0] for row in engine.rows)
    y0 = min(row[1] for row in engine.rows)
    x1 = max(row[2] for row in engine.rows)
    y1 = max(row[3] for row in engine.rows)
    measured = utilization(engine, {"lbist_engine": (x0, y0, x1, y1)}, [])

    # top: bands between the blocks, measured from where the blocks stand
    top = Layout(args.top_def, library)
    if top.unsized:
        faults.add(f"utilization: no LEF size for {', '.join(sorted(top.unsized))} in {args.top_def}")
    engines = top.of_master("lbist_engine")
    srams = top.of_master("RM_IHPSG13_.*")
    monitors = top.of_master("vt_monitor")
    if len(engines) != 4 or len(srams) != 10 or len(monitors) != 1:
        faults.add(f"utilization: {len(engines)} engines, {len(srams)} SRAMs and {len(monitors)} monitors placed, "
                   f"not 4, 10 and 1")
        return lines
    core_x0 = min(row[0] for row in top.rows)
    core_x1 = max(row[2] for row in top.rows)
    core_y0 = min(row[1] for row in top.rows)
    core_y1 = max(row[3] for row in top.rows)
    centre_y = (core_y0 + core_y1) / 2
    south = [box for name, box in engines.items() if box[3] < centre_y]
    north = [box for name, box in engines.items() if box[1] > centre_y]
    sram_rows = []
    for box in sorted(srams.values(), key=lambda box: (box[1] + box[3]) / 2):
        if sram_rows and (box[1] + box[3]) / 2 - (sram_rows[-1][-1][1] + sram_rows[-1][-1][3]) / 2 < 50.0:
            sram_rows[-1].append(box)
        else:
            sram_rows.append([box])
    if len(south) != 2 or len(north) != 2 or len(sram_rows) != 3:
        faults.add(f"utilization: the blocks do not stand in the planned bands ({len(south)} south and {len(north)} "
                   f"north engines, {len(sram_rows)} SRAM rows)")
        return lines
    row_s, row_m, row_n = sram_rows
    spine_west = min(box[0] for box in srams.values())
    areas = {
        "south strip": (core_x0, core_y0, core_x1, min(box[1] for box in south)),
        "south channel": (core_x0, max(box[3] for box in south), core_x1, min(box[1] for box in row_s)),
        "central channel": (spine_west, max(box[3] for box in row_m), core_x1, min(box[1] for box in row_n)),
        "north channel": (core_x0, max(box[3] for box in row_n), core_x1, min(box[1] for box in north)),
        "north strip": (core_x0, max(box[3] for box in north), core_x1, core_y1),
        "west end": (core_x0, min(box[1] for box in row_s), spine_west, max(box[3] for box in row_n)),
    }
    macros = list(engines.values()) + list(srams.values()) + list(monitors.values())
    measured.update(utilization(top, areas, macros))
    boxes = {"lbist_engine": (x0, y0, x1, y1), **areas}
    lines.append("utilization (cells without fill over free rows)")
    for name, (used, free) in measured.items():
        box = boxes[name]
        if free <= 0:
            faults.add(f"utilization: {name} has no free rows")
            continue
        share = used / free
        lines.append(f"  {name:16} {used:10.0f} um2 in {free:10.0f} um2  {share:6.1%}  "
                     f"({box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um)")
        if share > 1.0:
            faults.add(f"utilization: {name} holds more cell area than it has rows")

    # channels between neighbouring engines
    lines.append("channels between engines")
    for pair in (north, south):
        west, east = sorted(pair)
        width = east[0] - west[2]
        names = [name for name, box in engines.items() if box in (west, east)]
        lines.append(f"  {' and '.join(sorted(names))}: {width:.2f} um")
        if not 0 < width <= CHANNEL_WIDTH:
            faults.add(f"channel: {' and '.join(sorted(names))} stand {width:.2f} um apart, "
                       f"the limit is 0 to {CHANNEL_WIDTH} um")
    return lines


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def spare_role(master):
    return re.sub(r"_\d+$", "", master.removeprefix("sg13g2_"))


def spare_groups(layout, fault):
    groups = {}
    for name, (master, box) in layout.instances.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.fullmatch(name)
            if not match:
                fault(f"mix: {name} is named after no group")
                continue
            groups.setdefault(match.group(1), {})[name] = (master, box)
    return groups


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def site_reach(layout, library, cells, keepouts, limit=None):
    """The farthest free site from the nearest of the cells, (group, box), outside and inside the keep-outs, the count of
    free sites, and where a limit is given the measured sites beyond it."""
    boxes = numpy.array([box for group, box in cells])
    covers = layout.hard_blockages + [box for master, box in layout.instances.values() if master in library.blocks]
    farthest = {False: (-1.0, None, None), True: (-1.0, None, None)}
    free_sites = {False: 0, True: 0}
    beyond = []
    for x0, y0, step, count, height in layout.row_sites:
        left = x0 + step * numpy.arange(count)
        free = numpy.ones(count, bool)
        for bx0, by0, bx1, by1 in covers:
            if by0 < y0 + height - 1e-6 and by1 > y0 + 1e-6:
                free &= (left + step <= bx0 + 1e-6) | (left >= bx1 - 1e-6)
        x, y = left + step / 2, y0 + height / 2
        kept = numpy.zeros(count, bool)
        for kx0, ky0, kx1, ky1 in keepouts:
            kept |= (kx0 <= x) & (x <= kx1) & (ky0 <= y <= ky1)
        for inside in (False, True):
            free_sites[inside] += int((free & (kept == inside)).sum())

        # every few sites and both ends of each free stretch, so that no free site is more than two sites from one
        ends = free & ~(numpy.r_[False, free[:-1]] & numpy.r_[free[1:], False])
        picked = numpy.flatnonzero(free & ((numpy.arange(count) % SAMPLED_SITE == 0) | ends))
        if not len(picked):
            continue
        sites = x[picked, None]
        gap_x = numpy.maximum(numpy.maximum(boxes[:, 0] - sites, sites - boxes[:, 2]), 0)
        gap_y = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
        squared = gap_x ** 2 + gap_y ** 2
        nearest = squared.argmin(axis=1)
        distance = numpy.sqrt(squared[numpy.arange(len(picked)), nearest])
        for inside in (False, True):
            among = numpy.flatnonzero(kept[picked] == inside)
            if len(among):
                k = among[distance[among].argmax()]
                if distance[k] > farthest[inside][0]:
                    farthest[inside] = (distance[k], (x[picked[k]], y), cells[nearest[k]][0])
        if limit is not None:
            beyond += [(x[picked[k]], y, distance[k], bool(kept[picked[k]])) for k in numpy.flatnonzero(distance > limit)]
    return farthest, free_sites, beyond


def spare_distance(layout, library, groups, settings, fault):
    cells = [(group, box) for group, members in sorted(groups.items()) for master, box in members.values()]
    if not cells:
        fault("distance: no spare cell is placed")
        return []
    keepouts = [tuple(box) for box in settings["keepout"]]
    farthest, free_sites, _ = site_reach(layout, library, cells, keepouts)

    if not free_sites[False]:
        fault("distance: no free standard-cell site found")
        return []
    if keepouts and not free_sites[True]:
        fault("distance in the keep-out: it holds no free site, so it does not match the layout")
    lines = []
    for inside, label in ((False, "distance"), (True, "distance in the keep-out")):
        if not free_sites[inside]:
            continue
        distance, (x, y), group = farthest[inside]
        if distance > SPARE_REACH:
            fault(f"{label}: free site ({x:.2f}, {y:.2f}) is {distance:.1f} um from the nearest spare group "
                  f"({group}), over {SPARE_REACH:.0f} um")
        lines.append(f"{label}: farthest free site ({x:.2f}, {y:.2f}) is {distance:.1f} um from group {group} (limit "
                     f"{SPARE_REACH:.0f} um), over {free_sites[inside]} free sites, every {SAMPLED_SITE}th site and "
                     f"both ends of each free stretch measured, so to within 1 um")
    if not keepouts:
        return lines

    # a group may stand in the keep-out only at a place that the settings list
    segments = " and ".join(f"x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um" for x0, y0, x1, y1 in keepouts)
    centres = {group: numpy.mean([centre(box) for master, box in members.values()], axis=0)
               for group, members in groups.items()}
    listed = {}
    for place in settings.get("keepout_groups", []):
        at = [group for group, point in sorted(centres.items()) if math.dist(point, place) <= KEEPOUT_GROUP_REACH]
        if not at:
            fault(f"keep-out: no spare group has its centre within {KEEPOUT_GROUP_REACH:.0f} um of the listed place "
                  f"({place[0]:g}, {place[1]:g})")
        listed.update((group, place) for group in at)
    intruders = sorted(name for group, members in groups.items() for name, (master, box) in members.items()
                       if group not in listed and any(overlaps(box, keepout) for keepout in keepouts))
    for name in intruders:
        fault(f"keep-out: {name} stands in the keep-out, and its group is at no listed place")
    allowed = ", ".join(f"{group} (centre {centres[group][0]:.1f}, {centres[group][1]:.1f}) at its listed place "
                        f"({place[0]:g}, {place[1]:g})" for group, place in sorted(listed.items()))
    lines.append(f"keep-out: spare cells to stand outside {segments} but for groups centred within "
                 f"{KEEPOUT_GROUP_REACH:.0f} um of a listed place, {allowed or 'none'}; {len(intruders)} other spare "
                 f"cells inside")
    return lines


def spares_in_use(layout, library, groups):
    """Spare cells that a change has taken into use: an input off its group's tie nets, or an output on a net."""
    used = {}
    for group, members in groups.items():
        ties = {layout.on_net.get((name, TIES[master])) for name, (master, box) in members.items() if master in TIES}
        for name, (master, box) in members.items():
            if master in TIES:
                continue
            pins = library.pins.get(master, {})
            moved = [pin for pin, direction in pins.items() if direction == "INPUT" and layout.on_net.get((name, pin)) not in ties]
            driving = [pin for pin, direction in pins.items() if direction != "INPUT" and layout.on_net.get((name, pin))]
            if moved or driving:
                used[name] = (group, master, moved, driving)
    return used


def spare_use(used, layout, library, groups, settings, fault):
    """The cells in use, each of which must drive a load, and the reach that is left of each kind among them."""
    lines = []
    for name, (group, master, moved, driving) in sorted(used.items()):
        loads = [connection for pin in driving for connection in layout.nets.get(layout.on_net[(name, pin)], ())
                 if connection != (name, pin)]
        if not loads:
            fault(f"in use: {name} has {', '.join(moved) or 'no input'} off its group's ties, yet drives no load")
    names = ", ".join(f"{name} ({master.removeprefix('sg13g2_')})" for name, (group, master, _, _) in sorted(used.items()))
    lines.append(f"in use: {len(used)} spare cells taken into use, each to drive a load, and left out of the reach, "
                 f"connection, room and area figures of the spares that are left: {names or 'none'}")

    # a kind of which a cell is in use may leave sites beyond the reach of the next cell of that kind
    keepouts = [tuple(box) for box in settings["keepout"]]
    for master in sorted({master for group, master, _, _ in used.values()}):
        cells = [(group, box) for group, members in sorted(groups.items()) for name, (kind, box) in members.items()
                 if kind == master and name not in used]
        if not cells:
            fault(f"in use: no {master} is left unused")
            continue
        farthest, free_sites, beyond = site_reach(layout, library, cells, keepouts, SPARE_REACH)
        distance, (x, y), group = farthest[False]
        text = (f"note: {master} left unused, farthest free site ({x:.2f}, {y:.2f}) at {distance:.1f} um from group "
                f"{group}")
        if beyond:
            box = (min(site[0] for site in beyond), min(site[1] for site in beyond),
                   max(site[0] for site in beyond), max(site[1] for site in beyond))
            text += (f", {len(beyond)} measured sites beyond {SPARE_REACH:.0f} um within x {box[0]:.0f} to {box[2]:.0f} "
                     f"um, y {box[1]:.0f} to {box[3]:.0f} um, such as "
                     + ", ".join(f"({sx:.0f}, {sy:.0f}) at {sd:.0f} um" for sx, sy, sd, _ in
                                 sorted(beyond, key=lambda site: -site[2])[:3]))
        else:
            text += f", every free site within {SPARE_REACH:.0f} um"
        lines.append(text)
    return lines


def spare_mix(layout, library, groups, settings, fault):
    mix = settings["mix"]
    for kind, pattern in SPARE_CLASSES.items():
        if not any(re.fullmatch(pattern, master) for master in mix):
            fault(f"mix: the level's mix holds no {kind}")
    numbers = sorted(int(group[1:]) for group in groups)
    for number in sorted(set(range(numbers[-1] + 1 if numbers else 0)) - set(numbers)):
        fault(f"mix: group g{number:03d} is missing")
    for group, members in sorted(groups.items()):
        wanted = {f"spare_{group}_{spare_role(master)}_{index}": master
                  for master, count in mix.items() for index in range(count)}
        for name, master in wanted.items():
            if name not in members:
                fault(f"mix: {name} ({master}) is missing")
            elif members[name][0] != master:
                fault(f"mix: {name} is {members[name][0]}, not {master}")
        for name, (master, box) in sorted(members.items()):
            if name not in wanted and TIE_ROLES.get(SPARE_NAME.fullmatch(name).group(2)) != master:
                fault(f"mix: {name} ({master}) is neither in the level's mix nor a tie cell")
        for tie in TIES:
            if tie not in [master for master, box in members.values()]:
                fault(f"mix: group {group} holds no {tie}")
    if not groups:
        fault("mix: no cell is named spare_gNNN_*")
    cells = ", ".join(f"{count} {master.removeprefix('sg13g2_')}" for master, count in mix.items())
    return [f"mix: {len(groups)} groups against the level's mix of {cells} and tie cells of both kinds, and the mix "
            f"against the classes ({', '.join(SPARE_CLASSES)})"]


def spare_connections(layout, library, groups, settings, fault):
    inputs, outputs, flops, loads, clocked = 0, 0, 0, {}, 0
    for group, members in sorted(groups.items()):
        for name, (master, box) in sorted(members.items()):
            if master in TIES:
                net = layout.on_net.get((name, TIES[master]))
                loads[name] = len(layout.nets[net]) - 1 if net else 0
                if loads[name] > FANOUT:
                    fault(f"connections: {net} of {name} has {loads[name]} loads, over {FANOUT}")
                continue
            wrong = []
            for pin, direction in library.pins.get(master, {}).items():
                net = layout.on_net.get((name, pin))
                if direction != "INPUT":
                    outputs += 1
                    if net:
                        fault(f"connections: {name}/{pin} drives {net}, not open")
                        wrong.append(pin)
                    continue
                inputs += 1
                if pin == "CLK" and net and carries_clock(layout, library, net):
                    clocked += 1
                    continue
                tie = "sg13g2_tiehi" if pin in HIGH_PINS else "sg13g2_tielo"
                sources = layout.drivers(library, net)
                if len(sources) != 1 or members.get(sources[0], ("",))[0] != tie:
                    fault(f"connections: {name}/{pin} is on {net or 'no net'}, not on a {tie} net of group {group}")
                    wrong.append(pin)
            if "SCE" in library.pins.get(master, {}):
                flops += 1
                chained = [pin for pin in wrong if pin in ("SCD", "SCE") or library.pins[master][pin] != "INPUT"]
                if chained or re.search(rf"\b{name}\b", layout.scan_chains):
                    fault(f"scan: spare flop {name} is on a scan chain ({', '.join(chained) or 'SCANCHAINS'})")
    return [f"connections: {inputs} spare inputs to be on tie nets of their own groups (RESET_B high, every other "
            f"input low, a flop's clock pin on its tie or on a clock leaf; {clocked} on a leaf), {len(loads)} tie cells with at most {max(loads.values(), default=0)} loads (limit "
            f"{FANOUT}), {outputs} spare outputs to be open",
            f"scan: {flops} spare flops to be on no scan chain (scan data and enable tied low, output open, none in "
            f"the SCANCHAINS section)"]


def spare_room(layout, library, groups, settings, fault):
    """Distance from each spare flop to the nearest net with room for one more load that drives the scan enables of
    other flops, given as figures."""
    flops = [centre(box) for members in groups.values() for master, box in members.values() if "SCE" in library.pins.get(master, {})]
    drivers = []
    for net, connections in layout.nets.items():
        loads = [(name, pin) for name, pin in connections
                 if library.pins.get(layout.instances.get(name, ("",))[0], {}).get(pin) == "INPUT"]
        if len(loads) >= FANOUT or not any(pin == "SCE" and not name.startswith("spare_") for name, pin in loads):
            continue
        placed = [name for name in layout.drivers(library, net) if name in layout.instances]
        if placed:
            drivers.append(centre(layout.instances[placed[0]][1]))
    if not flops or not drivers:
        fault("room: no spare flop or no SCE net with room found")
        return []
    distances = sorted(min(math.hypot(x - dx, y - dy) for dx, dy in drivers) for x, y in flops)
    return [f"room: {len(drivers)} SCE nets with room for a load; from a spare flop to the nearest one's driver "
            f"{distances[len(distances) // 2]:.1f} um at the median and {distances[-1]:.1f} um at most"]


def placed_drivers(layout, library, net):
    return [name for name, pin in layout.nets.get(net, ()) if name in layout.instances
            and library.pins.get(layout.instances[name][0], {}).get(pin) == "OUTPUT"]


def carries_clock(layout, library, net):
    """Whether a net carries the clock port through buffers and an even number of inverters alone."""
    inversions = 0
    for depth in range(64):
        if ("PIN", CLOCK_PORT) in layout.nets.get(net, ()):
            return inversions % 2 == 0
        drivers = placed_drivers(layout, library, net)
        if len(drivers) != 1:
            return False
        master = layout.instances[drivers[0]][0]
        if re.fullmatch(r"sg13g2_inv_\d+", master):
            inversions += 1
        elif not re.fullmatch(r"sg13g2_buf_\d+", master):
            return False
        net = layout.on_net.get((drivers[0], "A"))
    return False


def spare_clock_leaves(layout, library, groups, settings, fault):
    """Distance from each spare flop to the driver of the nearest clock leaf that can take one more load. A leaf carries
    the clock port through buffers alone and drives register clock pins, so a gated or inverted clock does not count."""
    flops = sorted((name, centre(box)) for members in groups.values() for name, (master, box) in members.items()
                   if "SCE" in library.pins.get(master, {}))
    leaves, full = [], 0
    for net, connections in layout.nets.items():
        loads = [(name, pin) for name, pin in connections
                 if library.pins.get(layout.instances.get(name, ("",))[0], {}).get(pin) == "INPUT"]
        clocked = [name for name, pin in loads
                   if pin == "CLK" and "Q" in library.pins.get(layout.instances[name][0], {})]
        if not clocked or not carries_clock(layout, library, net):
            continue
        if len(loads) >= FANOUT:
            full += 1
            continue
        drivers = placed_drivers(layout, library, net)
        if len(drivers) != 1:
            fault(f"leaf: {net} drives register clock pins straight from the port, with no cell to measure from")
            continue
        leaves.append((net, centre(layout.instances[drivers[0]][1])))
    if not flops or not leaves:
        fault(f"leaf: {len(flops)} spare flops and {len(leaves)} clock leaves with room for a load found")
        return []

    nearest = []
    for name, (x, y) in flops:
        own = layout.on_net.get((name, "CLK"))
        if own and carries_clock(layout, library, own):
            nearest.append((0.0, name, f"{own}, its own leaf"))
            continue
        distance, net = min((math.hypot(x - lx, y - ly), net) for net, (lx, ly) in leaves)
        nearest.append((distance, name, net))
        if distance > LEAF_REACH:
            fault(f"leaf: {name} stands {distance:.1f} um from the driver of {net}, the nearest clock leaf with room, "
                  f"over {LEAF_REACH:.0f} um")
    worst = max(nearest)
    over = sum(distance > LEAF_REACH for distance, name, net in nearest)
    lines = [f"leaf: {len(flops)} spare flops against {len(leaves)} clock leaves with fewer than {FANOUT} loads (of "
             f"{len(leaves) + full}), each flop's centre to the centre of the leaf's driver, worst {worst[1]} at "
             f"{worst[0]:.1f} um from {worst[2]}, {over} flops over {LEAF_REACH:.0f} um"]
    lines += [f"detail: {name} {distance:6.1f} um to {net}" for distance, name, net in sorted(nearest, key=lambda item: item[1])]
    return lines


def read_congestion(path, fault):
    """The gcells that the global router's congestion report marks, as boxes in um."""
    entries = re.split(r"^violation type: ", path.read_text(), flags=re.M)
    if entries[0].strip():
        fault(f"congestion: {path} does not begin with a violation")
    gcells = []
    for number, entry in enumerate(entries[1:], 1):
        box = re.search(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", entry, re.M)
        if not re.match(r"(Horizontal|Vertical) congestion\s", entry) or not box:
            fault(f"congestion: violation {number} of {path} is not read")
            continue
        gcells.append(tuple(float(value) for value in box.groups()))
    return gcells


def spare_congestion(path, layout, library, groups, settings, fault):
    if path is None:
        fault("congestion: no congestion report of the top's global route given")
        return []
    if not path.is_file():
        fault(f"congestion: cannot read {path}")
        return []
    gcells = read_congestion(path, fault)
    met = 0
    for group, members in sorted(groups.items()):
        boxes = [box for master, box in members.values()]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        marked = [gcell for gcell in gcells if overlaps(box, gcell)]
        if marked:
            met += 1
            fault(f"congestion: group {group} (x {box[0]:.1f} to {box[2]:.1f} um, y {box[1]:.1f} to {box[3]:.1f} um) "
                  f"overlaps {len(marked)} marked gcells, such as x {marked[0][0]:.1f} to {marked[0][2]:.1f} um, "
                  f"y {marked[0][1]:.1f} to {marked[0][3]:.1f} um")
    if gcells:
        fault(f"congestion: {len(gcells)} gcell edges over the router's reserve after the repairs, where none may be")
    return [f"congestion: {met} of {len(groups)} spare groups overlap one of the {len(gcells)} gcells that {path} marks",
            f"congestion: {len(gcells)} gcell edges over the router's reserve after the repairs (none allowed)"]


def spare_area(layout, library, groups, settings, fault):
    spare = sum(area(box) for members in groups.values() for master, box in members.values())
    placed = sum(area(box) for master, box in layout.instances.values()
                 if master not in library.blocks and not master.startswith(FILLERS))
    share = spare / placed if placed else 0.0
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        fault(f"area: spare cells take {share:.2%} of the placed standard-cell area, outside "
              f"{SPARE_SHARE[0]:.0%} to {SPARE_SHARE[1]:.0%}")
    return [f"area: spare cells, tie cells included, {spare:.0f} um2 in {placed:.0f} um2 of placed standard cells "
            f"(every placed core cell but fill and decap, spares included): {share:.2%} (limit {SPARE_SHARE[0]:.0%} to "
            f"{SPARE_SHARE[1]:.0%})"]


def read_spare_table(path, fault):
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split(",")
        if fields[0] == "cell" and len(fields) == 6:
            cells[fields[1]] = fields[2]
        elif fields[0] not in ("net", "load", "move") or len(fields) < 4:
            fault(f"table: {path} line {number} is not read: {line}")
    if not cells:
        fault(f"table: {path} lists no spare cell")
    return cells


def spare_table(table, layout, library, groups, settings, fault):
    missing = {}
    for name, master in table.items():
        if name not in layout.instances:
            missing.setdefault(name.split("_")[1], []).append(name)
        elif layout.instances[name][0] != master:
            fault(f"table: {name} is {layout.instances[name][0]}, not the table's {master}")
    for group, names in sorted(missing.items()):
        if len(names) == sum(name.split("_")[1] == group for name in table):
            fault(f"table: group {group} of the table is missing from the layout")
        else:
            fault(f"table: {', '.join(sorted(names))} of the table missing from the layout")
    extra = sorted(name for name in layout.instances if name.startswith("spare_g") and name not in table)
    if extra:
        fault(f"table: {len(extra)} spare cells that the table lacks ({', '.join(extra[:5])})")
    return [f"table: the {len(table)} cells of the spare stage's table to stand in the layout with their masters, and "
            f"no spare_g* cell beyond them"]


def revision_ties(expected, layout, library, groups, settings, fault):
    register = {}
    for name, (master, box) in layout.instances.items():
        match = re.match(RETURN_DATA, name)
        if match and "CLK" in library.pins.get(master, {}):
            register.setdefault(int(match.group(1)), []).append(box)
    if sorted(register) != list(range(8)) or any(len(boxes) != 1 for boxes in register.values()):
        found = sum(map(len, register.values()))
        fault(f"revision: the layout holds {found} flops of u_host_bridge.return_data_q[7:0], not one for each bit")
        return []
    centre_x, centre_y = numpy.mean([centre(boxes[0]) for boxes in register.values()], axis=0)

    # A bit's loads stand on its net, which one of its ties drives. A metal-only change moves them onto the other tie's
    # net, and the bit's net keeps its first tie with no load.
    value, farthest, farthest_load, moved = 0, (-1.0, "none"), (-1.0, "none"), []
    for bit in range(8):
        net = f"{REVISION}.revision[{bit}]"
        sources = layout.drivers(library, net)
        loads = [instance for instance, pin in layout.nets.get(net, ()) if instance not in sources]
        if not loads and len(sources) == 1 and sources[0].startswith(f"{REVISION}.g_bit[{bit}]."):
            other = [f"{REVISION}.g_bit[{bit}].u_{side}" for side in ("high", "low")
                     if not sources[0].endswith(f".u_{side}")]
            tie_master = layout.instances.get(other[0], ("",))[0]
            moved_net = layout.on_net.get((other[0], TIES.get(tie_master, "")))
            moved_loads = [instance for instance, pin in layout.nets.get(moved_net, ())
                           if instance not in layout.drivers(library, moved_net)]
            if moved_net and moved_loads and layout.drivers(library, moved_net) == other:
                net, sources, loads = moved_net, other, moved_loads
                moved.append(f"bit {bit} on {net}")
        if len(sources) != 1 or not sources[0].startswith(f"{REVISION}.g_bit[{bit}].") or not loads:
            fault(f"revision: {net} is driven by {', '.join(sources) or 'nothing'} with {len(loads)} loads, not by "
                  f"one tie of bit {bit} with loads")
            sources = None
        for side, master in (("high", "sg13g2_tiehi"), ("low", "sg13g2_tielo")):
            name = f"{REVISION}.g_bit[{bit}].u_{side}"
            if layout.instances.get(name, ("",))[0] != master:
                fault(f"revision: {name} ({master}) is missing")
                continue
            place = centre(layout.instances[name][1])
            distance = math.dist(place, (centre_x, centre_y))
            farthest = max(farthest, (distance, name))
            if distance > REVISION_REACH:
                fault(f"revision: {name} stands {distance:.1f} um from the centroid of "
                      f"u_host_bridge.return_data_q[7:0], over {REVISION_REACH:.0f} um")

            # the used tie beside every load of its bit, the other one with none
            if sources is None:
                continue
            if name in sources:
                value |= (side == "high") << bit
                for load in loads:
                    box = layout.instances.get(load, ("", None))[1]
                    distance = math.dist(place, centre(box)) if box else math.inf
                    farthest_load = max(farthest_load, (distance, f"{name} to {load}"))
                    if distance > LOAD_REACH:
                        fault(f"revision: {name} stands {distance:.1f} um from {load}, a load of {net}, over "
                              f"{LOAD_REACH:.0f} um")
                continue
            other = layout.on_net.get((name, TIES[master]))
            loaded = [instance for instance, pin in layout.nets.get(other, ())
                      if instance not in layout.drivers(library, other)]
            if loaded:
                fault(f"revision: {name} is bit {bit}'s unused tie, yet {other} has loads ({', '.join(loaded[:3])})")
    if expected is not None and value != expected:
        fault(f"revision: the ties give revision 0x{value:02X}, not 0x{expected:02X}")
    return [f"revision: 16 tie cells within {REVISION_REACH:.0f} um of the centroid of "
            f"u_host_bridge.return_data_q[7:0] at ({centre_x:.2f}, {centre_y:.2f}), the farthest {farthest[1]} at "
            f"{farthest[0]:.1f} um",
            f"revision: each bit's used tie to drive its loaded net alone and stand within {LOAD_REACH:.0f} um of each "
            f"load, the farthest {farthest_load[1]} at {farthest_load[0]:.1f} um, the other tie to drive no load; "
            f"revision 0x{value:02X} from the ties"
            + (f" (0x{expected:02X} expected)" if expected is not None else "")
            + (f", {', '.join(moved)} moved to its other tie" if moved else "")]


def measure_spares(args, faults):
    library = Library(args.lef)
    lines = []
    for level, option in (("lbist_engine", "engine"), ("lbist_top", "top")):
        def fault(text):
            faults.add(f"spares {level}: {text}")

        files = [getattr(args, f"{option}_{kind}") for kind in ("def", "spares", "spare_table")]
        if not all(files):
            fault(f"one of --{option}-def, --{option}-spares and --{option}-spare-table is not given")
            continue
        unread = [path for path in files if not path.is_file()]
        if unread:
            fault(f"cannot read {unread[0]}")
            continue
        path, settings, table = files
        settings = json.loads(settings.read_text())
        if "mix" not in settings or "keepout" not in settings:
            fault("the settings give no mix or no keepout")
            continue
        layout = Layout(path, library, nets=True)
        unread = layout.unparsed + [f"no LEF for {master}" for master in sorted(layout.unsized)]
        for problem in unread:
            fault(f"{path}: {problem}")
        if unread:
            continue

        # where a change may have taken spares into use, those count as logic and the rest as spares
        groups = spare_groups(layout, fault)
        used = spares_in_use(layout, library, groups) if level in args.used_spares else {}
        left = {group: {name: cell for name, cell in members.items() if name not in used}
                for group, members in groups.items()}
        checks = [(functools.partial(spare_table, read_spare_table(table, fault)), groups), (spare_distance, left),
                  (spare_mix, groups), (spare_connections, left), (spare_clock_leaves, left), (spare_room, left),
                  (spare_area, left)]
        if level in args.used_spares:
            checks.append((functools.partial(spare_use, used), groups))
        if level == "lbist_top":
            checks.append((functools.partial(revision_ties, args.revision), groups))
            checks.append((functools.partial(spare_congestion, args.top_congestion), groups))
        lines.append(f"spares of {level} ({path})")
        for line in [line for check, cells in checks for line in check(layout, library, cells, settings, fault)]:
            if line.startswith("note: "):
                lines.append(f"  NOTE {line.removeprefix('note: ')}")
                continue
            if line.startswith("detail: "):
                lines.append(f"       {line.removeprefix('detail: ')}")
                continue
            failed = any(text.startswith(f"spares {level}: {line.split(':')[0]}:") for text in faults)
            lines.append(f"  {'FAIL' if failed else 'PASS'} {line}")
    return lines


def run_arrivals(job, timeout):
    out = Path(job["env"]["FLAT_OUT"])
    out.parent.mkdir(parents=True, exist_ok=True)
    log = out.with_suffix(".log")
    try:
        with open(log, "w") as handle:
            subprocess.run(["sta", "-no_splash", "-exit", str(HERE / "clock_arrivals.tcl")],
                           env=dict(os.environ, **job["env"]), stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return job, f"timed out after {timeout} s", None
    text = log.read_text(errors="replace")
    failed = re.search(r"^flat: FAIL (.*)", text, re.M)
    if failed:
        return job, failed.group(1), None
    missing = re.search(r"^flat: RESULT parasitics (\d+) (\d+)", text, re.M)
    if "flat: RESULT done" not in text or not missing:
        return job, f"the session ended without its results (see {log})", None
    if missing.groups() != ("0", "0"):
        return job, None, f"parasitics missing on {missing.group(1)} drivers and partial on {missing.group(2)}"
    return job, None, None


def spread(values):
    return min(values), max(values), statistics.mean(values), max(values) - min(values)


def tree_spread(path, faults):
    """The slow-corner register spread that the top's tree stage reports."""
    if path is None or not path.is_file():
        faults.add(f"clock slow: cannot read the tree stage's report {path}")
        return None
    found = re.search(r"^slow: \d+ registers, clock arrival \S+ to \S+ ns, mean \S+, spread ([\d.]+)$",
                      path.read_text(), re.M)
    if not found:
        faults.add(f"clock slow: {path} gives no register spread at the slow corner")
        return None
    return float(found.group(1))


def measure_clocks(args, faults):
    lines = []
    blocks = sorted(set(re.findall(r"^\s*lbist_engine\s+(\S+)\s*\(", args.top_netlist.read_text(), re.M)))
    if not blocks:
        faults.add("clock: the top netlist holds no engine")
        return lines
    jobs = []
    for corner in args.corner:
        top_spef = pick_spef(args.top_spef, corner, args.top_netlist)
        block_spef = pick_spef(args.block_spef, corner, args.block_netlist)
        if top_spef is None or block_spef is None:
            faults.add(f"clock: no SPEF of {'the top' if top_spef is None else 'the engine'} at {corner} "
                       f"as new as its netlist")
            return lines
        libs = corner_libs(corner, args.lib_dir, [str(args.sram_dir / name) for name in SRAM_LIBS]
                           + [str(args.monitor_views / "vt_monitor_{view}.lib")])
        jobs.append({"corner": corner, "spefs": (top_spef, block_spef), "env": {
            "FLAT_LIBS": " ".join(map(str, libs)), "FLAT_NETLISTS": f"{args.block_netlist} {args.top_netlist}",
            "FLAT_TOP": "lbist_top", "FLAT_TOP_SPEF": str(top_spef), "FLAT_BLOCK_SPEF": str(block_spef),
            "FLAT_BLOCKS": " ".join(blocks), "FLAT_SDC": str(args.sdc), "FLAT_EDGE_PORTS": EDGE_PORTS,
            "FLAT_OUT": str(args.out / f"arrivals_{corner}.tsv")}})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = list(pool.map(lambda job: run_arrivals(job, args.timeout), jobs))

    for job, error, missing in finished:
        corner = job["corner"]
        if error:
            faults.add(f"clock {corner}: {error}")
            continue
        if missing:
            faults.add(f"clock {corner}: {missing}")
        rows = [line.split("\t") for line in Path(job["env"]["FLAT_OUT"]).read_text().splitlines()]
        roots = {}
        for row in rows:
            if row[0] == "root":
                roots.setdefault(row[1], []).append(float(row[3]))
        registers = [row for row in rows if row[0] == "register"]
        lines.append(f"clock at {corner}, register clock pins, ns (parasitics {job['spefs'][0]} and {job['spefs'][1]})")
        # Registers are the top's flip-flops. The domain clock gates' latches are cells of the tree, and the SRAMs' clock
        # pins may lead their capture registers by the specification's window, so both are reported apart.
        own = [float(row[3]) for row in registers if row[1] == "top" and not row[5].startswith(CLOCK_GATES + SRAMS)]
        srams = [float(row[3]) for row in registers if row[1] == "top" and row[5].startswith(SRAMS)]
        if not own:
            faults.add(f"clock {corner}: no register of the top has a clock arrival")
            continue
        low, high, mean, skew = spread(own)
        lines.append(f"  lbist_top    {len(own):5} registers  insertion {low:.3f} to {high:.3f}, mean {mean:.3f}, "
                     f"skew {skew:.3f}")
        if srams:
            lines.append(f"  {'':12} {len(srams):5} SRAM clock pins at {min(srams):.3f} to {max(srams):.3f}, "
                         f"{min(srams) - mean:+.3f} to {max(srams) - mean:+.3f} from the registers' mean")
        if corner == "slow":
            tree = tree_spread(args.tree_report, faults)
            if tree is not None:
                lines.append(f"  {'':12} the tree stage's own figure {tree:.3f} ({args.tree_report}), growth "
                             f"{skew - tree:+.3f}")
                if skew > TOP_SPREAD or skew - tree > TOP_SPREAD_GROWTH:
                    faults.add(f"clock slow: the top's registers spread over {skew:.3f} ns, against at most "
                               f"{TOP_SPREAD} ns and {TOP_SPREAD_GROWTH} ns over the tree stage's {tree:.3f} ns")
        for block in blocks:
            inside = [float(row[3]) for row in registers if row[1] == block]
            if block not in roots or not inside:
                faults.add(f"clock {corner}: no clock arrival in {block}")
                continue
            root = statistics.mean(roots[block])
            low, high, mean, skew = spread([time - root for time in inside])
            lines.append(f"  {block:12} {len(inside):5} registers  insertion {low:.3f} to {high:.3f} from its root at "
                         f"{root:.3f}, mean {mean:.3f}, skew {skew:.3f}")
            edge = [float(row[3]) for row in registers
                    if any(place.startswith(f"{block}:inside") for place in row[4].split(","))]
            station = [float(row[3]) for row in registers
                       if any(place.startswith(f"{block}:outside") for place in row[4].split(","))]
            if not edge or not station:
                faults.add(f"clock {corner}: no registers found on both sides of {block}'s outer edge")
                continue
            both = spread(edge + station)[3]
            offset = statistics.mean(station) - statistics.mean(edge)
            lines.append(f"  {'':12} {len(edge):5} edge registers against {len(station)} retiming registers: "
                         f"skew {both:.3f}, retiming mean {offset:+.3f} from the edge mean")
            if both > EDGE_SKEW:
                faults.add(f"clock {corner}: {block}'s edge registers and their retiming registers spread over "
                           f"{both:.3f} ns, over {EDGE_SKEW} ns")
    return lines


def bench_sources(design, stubs, models):
    """Packages first, then the models, then the RTL without the stubs that the models replace, then the bench."""
    files = [name for name in design["files"] + design["bench"]["files"] if name not in stubs]
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + models + [name for name in files if name not in packages]


def measure_alarm(args, faults):
    log = args.alarm_log
    if log is None:
        # one run of the top testbench: its RTL with the monitor's model in place of its stub, the kit's SRAM models
        design = json.loads(Path(args.design).read_text())
        build = args.out / "alarm"
        command = ["verilator", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"), "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--cc", "--main", "--exe", "--build", "-j", str(args.jobs), "--Mdir", str(build / "obj"),
                   "--top-module", design["bench"]["top"], "-o", "bench",
                   *[f"-I{folder}" for folder in args.include or ["rtl", "tb"]],
                   *bench_sources(design, args.stub, args.model)]
        build.mkdir(parents=True, exist_ok=True)
        with open(build / "build.log", "w") as handle:
            try:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "a time-out"
        if code != 0:
            faults.add(f"alarm: the testbench did not build ({code}, see {build / 'build.log'})")
            return []
        runs = [plusargs for plusargs in design["bench"].get("plusargs", []) if args.alarm_test in plusargs.split()]
        if len(runs) != 1:
            faults.add(f"alarm: {len(runs)} runs of {args.design} give {args.alarm_test}, not one")
            return []
        log = build / "run.log"
        with open(log, "w") as handle:
            try:
                subprocess.run([str(build / "obj" / "bench"), *runs[0].split()], stdout=handle,
                               stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                faults.add(f"alarm: the testbench run timed out after {args.timeout} s")
                return []
    if not Path(log).is_file():
        faults.add(f"alarm: cannot read {log}")
        return []
    text = Path(log).read_text(errors="replace")
    figures = [int(value) for value in re.findall(r"^FIGURE alarm_halt_cycles (-?\d+)\s*$", text, re.M)]
    if not figures:
        faults.add(f"alarm: {log} gives no FIGURE alarm_halt_cycles")
        return []
    if "BENCH PASS" not in text:
        faults.add(f"alarm: the testbench run in {log} did not pass")
    cycles = max(figures)
    if cycles > ALARM_CYCLES:
        faults.add(f"alarm: {cycles} core cycles from the alarm to the last shift, over {ALARM_CYCLES}")
    return [f"alarm to the last channel shift: {cycles} core cycles (limit {ALARM_CYCLES}), from {log}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", action="append", choices=["layout", "spares", "clock", "alarm"],
                        help="measure only these parts; default all")
    parser.add_argument("--top-def", type=Path)
    parser.add_argument("--engine-def", type=Path)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--engine-spares", type=Path, help="the engine's spare settings (mix and keep-outs)")
    parser.add_argument("--top-spares", type=Path, help="the top's spare settings (mix and keep-outs)")
    parser.add_argument("--engine-spare-table", type=Path, help="the engine's table from the spare stage")
    parser.add_argument("--top-spare-table", type=Path, help="the top's table from the spare stage")
    parser.add_argument("--top-congestion", type=Path, help="the congestion report of the top's global route")
    parser.add_argument("--tree-report", type=Path, help="the top's clock report after its tree stage")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--top-spef", action="append", default=[])
    parser.add_argument("--block-spef", action="append", default=[])
    parser.add_argument("--sdc", type=Path, help="the top's functional SDC")
    parser.add_argument("--corner", action="append", choices=["slow", "fast"])
    parser.add_argument("--lib-dir", type=Path)
    parser.add_argument("--sram-dir", type=Path)
    parser.add_argument("--monitor-views", type=Path)
    parser.add_argument("--used-spares", action="append", default=[], choices=["lbist_engine", "lbist_top"],
                        help="a level whose spare cells a change may have taken into use")
    parser.add_argument("--revision", type=lambda text: int(text, 0), help="the value that the top's revision ties give")
    parser.add_argument("--alarm-log", type=Path, help="a testbench log to read instead of running the alarm test")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--include", action="append", help="include folder of the alarm run; default rtl and tb")
    parser.add_argument("--stub", action="append", default=[], help="an RTL file that a model replaces")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or a kit cell")
    parser.add_argument("--alarm-test", default="+test=alarm", help="picks the run among the design's plusargs")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    parts = args.part or ["layout", "spares", "clock", "alarm"]
    args.out.mkdir(parents=True, exist_ok=True)

    faults = Faults()
    report = []
    needed = {"layout": ("top_def", "engine_def"), "clock": ("top_netlist", "block_netlist", "sdc", "lib_dir", "sram_dir",
                                                             "monitor_views", "corner")}
    for part in parts:
        missing = [name for name in needed.get(part, ()) if not getattr(args, name)]
        if missing:
            faults.add(f"{part}: no --{missing[0].replace('_', '-')} given")
            continue
        files = [getattr(args, name) for name in needed.get(part, ()) if isinstance(getattr(args, name), Path)]
        unread = [path for path in files if not path.exists()]
        if unread:
            faults.add(f"{part}: cannot read {unread[0]}")
            continue
        report += {"layout": measure_layout, "spares": measure_spares, "clock": measure_clocks,
                   "alarm": measure_alarm}[part](args, faults)

    print("\n".join(report))
    (args.out / "summary.txt").write_text("\n".join(report) + "\n" + "".join(f"FAIL {fault}\n" for fault in faults))
    if faults:
        print(f"floorplan_measures: FAIL ({len(faults)} faults)")
        return 1
    print(f"floorplan_measures: PASS ({', '.join(parts)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
