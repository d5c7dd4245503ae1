#!/usr/bin/env python3
"""Census of the top's channels on a global route: tracks used and free at each cut, and the nets by unit and kind."""

import argparse
import bisect
import collections
import json
import math
import re
import sys
from pathlib import Path

DBU = 1000

# Tolerances of the calibration against the router: an edge's capacity in tracks, and a layer's total against the
# resources table as a share. Usage is the router's own guides and must match exactly.
EDGE_TOLERANCE = 2
TOTAL_TOLERANCE = 0.005

PIECE_GCELLS = 10

INSERTED_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|dly)\w*$")
ANTENNA_CELL = re.compile(r"sg13g2_antenna\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*$")
# gates named by synthesis or made by the layout tool's logic repair, which carry no unit in their name
NAMELESS_CELL = re.compile(r"(_\d+_|remap\d+)$")
# inserted cells that are not repairs: the clock and scan enable trees and the port buffers
TREE_OR_PORT_CELL = re.compile(r"(clkbuf|clkload|clock_|scan_enable_|scan_out_buffer|input\d|output\d)")
SRAM_MASTER = re.compile(r"RM_IHPSG13_")
SRAM_CONTROL_PINS = re.compile(r"A_(ADDR|MEN|WEN|REN|BM|DLY|BIST_\w+)(\[\d+\])?$")
CAPTURE_UNIT = re.compile(r"u_(record|schedule|result)_capture\d*$")

CLOCK_PINS = {"CLK", "A_CLK", "clk"}
KIND_RULES = [
    ("clock", "root driver is a clock port or a clock gate, or every final sink is a clock pin"),
    ("scan", "root driver is the dft_scan_en port, or every final sink is a scan input (SCE, SCD, an engine's or a "
             "top's scan pin)"),
    ("read data", "root driver is an SRAM A_DOUT pin, a capture unit's register (u_record_capture*, "
                  "u_schedule_capture, u_result_capture) or a register whose data input comes from an A_DOUT pin"),
    ("write data", "a final sink is an SRAM A_DIN pin"),
    ("address and control", "a final sink is another SRAM input (A_ADDR, A_MEN, A_WEN, A_REN, A_BM, A_DLY, A_BIST)"),
    ("load bus", "a final sink is an engine load_* pin, or the root driver is an engine's load_request"),
    ("scheduler and control", "a final sink is an engine ctl_* pin, the root driver is an engine ctl_* or res_* pin, "
                              "or the net's unit is u_scheduler"),
    ("host bus", "the net's unit is u_packet_decoder or u_host_bridge, the host bus and its bridge to the registers "
                 "and tables"),
    ("channel bits", "root driver or a final sink is an engine chan_* or dom_* pin, a retiming station or a channel "
                     "port"),
    ("other", "none of the above, rules taken in this order"),
]


class CensusError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def um(value):
    return value / DBU


def need_file(path, what):
    if path is None or not Path(path).is_file():
        raise CensusError(f"{what}: {path} is missing")
    return Path(path)


# LEF

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.direction = None
        self.pitch = None
        self.width = None
        self.spacing = None
        self.run_lengths = []
        self.spacing_rows = []

    def spacing_to(self, width, run):
        if self.spacing_rows:
            row = self.spacing_rows[0][1]
            for least, values in self.spacing_rows:
                if width >= least:
                    row = values
            column = 0
            for index, least in enumerate(self.run_lengths):
                if run >= least:
                    column = index
            return row[column]
        return self.spacing or 0


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = (0, 0)
        self.pins = {}
        self.obstructions = []


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return text.split()


def dbu(value):
    return round(float(value) * DBU)


def read_tech_lef(path, layers):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        # the kit's LEF writes some keywords in mixed case (Via, ViaRULE)
        keyword = tokens[index].upper()
        if keyword in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS"):
            name = tokens[index + 1] if keyword not in ("PROPERTYDEFINITIONS", "UNITS") else tokens[index]
            index += 1
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                index += 1
            index += 2
            continue
        if tokens[index] == "LAYER" and index + 1 < len(tokens):
            layer = Layer(tokens[index + 1])
            end = index + 2
            while not (tokens[end] == "END" and tokens[end + 1] == layer.name):
                word = tokens[end]
                if word == "TYPE":
                    layer.kind = tokens[end + 1]
                elif word == "DIRECTION":
                    layer.direction = "H" if tokens[end + 1] == "HORIZONTAL" else "V"
                elif word == "PITCH" and layer.pitch is None:
                    layer.pitch = dbu(tokens[end + 1])
                elif word == "WIDTH" and layer.width is None and tokens[end - 1] == ";":
                    layer.width = dbu(tokens[end + 1])
                elif word == "SPACING" and layer.spacing is None and tokens[end - 1] == ";":
                    layer.spacing = dbu(tokens[end + 1])
                elif word == "SPACINGTABLE" and tokens[end + 1] == "PARALLELRUNLENGTH":
                    end += 2
                    while tokens[end] != "WIDTH":
                        layer.run_lengths.append(dbu(tokens[end]))
                        end += 1
                    while tokens[end] == "WIDTH":
                        values = [dbu(value) for value in tokens[end + 2:end + 2 + len(layer.run_lengths)]]
                        layer.spacing_rows.append((dbu(tokens[end + 1]), values))
                        end += 2 + len(layer.run_lengths)
                    continue
                end += 1
            if layer.kind == "ROUTING":
                layers[layer.name] = layer
            index = end + 2
            continue
        index += 1


def read_macro_lef(path, macros):
    tokens = lef_tokens(path)
    index = 0
    count = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "PROPERTYDEFINITIONS":
            while not (tokens[index] == "END" and tokens[index + 1] == "PROPERTYDEFINITIONS"):
                index += 1
            index += 2
            continue
        if word != "MACRO":
            index += 1
            continue
        macro = Macro(tokens[index + 1])
        macros[macro.name] = macro
        count += 1
        index += 2
        while not (tokens[index] == "END" and tokens[index + 1] == macro.name):
            word = tokens[index]
            if word == "CLASS":
                macro.kind = tokens[index + 1]
            elif word == "SIZE":
                macro.size = (dbu(tokens[index + 1]), dbu(tokens[index + 3]))
            elif word == "PIN":
                name = tokens[index + 1]
                direction, use, shapes, layer = None, "SIGNAL", [], None
                index += 2
                while not (tokens[index] == "END" and tokens[index + 1] == name):
                    word = tokens[index]
                    if word == "DIRECTION":
                        direction = tokens[index + 1]
                    elif word == "USE":
                        use = tokens[index + 1]
                    elif word == "LAYER":
                        layer = tokens[index + 1]
                    elif word == "RECT":
                        shapes.append((layer, tuple(dbu(value) for value in tokens[index + 1:index + 5])))
                        index += 5
                        continue
                    elif word == "POLYGON":
                        shapes.append((layer, polygon_box(tokens, index + 1)))
                    index += 1
                macro.pins[name] = (direction, use, shapes)
                index += 2
                continue
            elif word == "OBS":
                index += 1
                layer, spacing = None, None
                while tokens[index] != "END":
                    word = tokens[index]
                    if word == "LAYER":
                        layer = tokens[index + 1]
                        spacing = dbu(tokens[index + 3]) if tokens[index + 2] == "SPACING" else None
                    elif word == "RECT":
                        box = tuple(dbu(value) for value in tokens[index + 1:index + 5])
                        macro.obstructions.append((layer, box, spacing))
                        index += 5
                        continue
                    elif word == "POLYGON":
                        macro.obstructions.append((layer, polygon_box(tokens, index + 1), spacing))
                    index += 1
            index += 1
        index += 2
    if not count:
        raise CensusError(f"lef: {path} holds no macro")


def polygon_box(tokens, index):
    values = []
    while tokens[index] != ";":
        values.append(dbu(tokens[index]))
        index += 1
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def orient_box(box, size, orient):
    x0, y0, x1, y1 = box
    w, h = size
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        moved.append({"N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
                      "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x)}[orient])
    (a, b), (c, d) = moved
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# DEF

class Layout:
    def __init__(self):
        self.die = None
        self.grid_x = None
        self.grid_y = None
        self.tracks = {}
        self.components = {}
        self.ports = {}
        self.port_shapes = []
        self.blockages = []
        self.vias = {}
        self.special_shapes = []
        self.nets = {}


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CensusError(f"def: {path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = need_file(path, "def").read_text()
    layout = Layout()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match or int(match.group(1)) != DBU:
        raise CensusError(f"def: {path} is not in units of {DBU} a micron")
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise CensusError(f"def: {path} has no DIEAREA")
    layout.die = tuple(int(value) for value in match.groups())
    for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M):
        lines = [int(start) + index * int(step) for index in range(int(count))]
        top = layout.die[2] if axis == "X" else layout.die[3]
        if lines[-1] < top:
            lines.append(top)
        if axis == "X":
            layout.grid_x = lines
        else:
            layout.grid_y = lines
    if not layout.grid_x or not layout.grid_y:
        raise CensusError(f"def: {path} has no GCELLGRID")
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;",
                                                      text, re.M):
        layout.tracks[(layer, axis)] = (int(start), int(count), int(step))

    for statement in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            layout.components[plain(name)] = (master, int(x), int(y), orient)
        elif statement.strip().startswith("-"):
            raise CensusError(f"def: component not read in {path}: {statement.strip()[:80]}")

    for statement in section(text, "PINS", path).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layout.ports[plain(name)] = direction.group(1) if direction else None
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            box = pin_orient((int(a), int(b), int(c), int(d)), orient)
            layout.port_shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3]), name))

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for layer, a, b, c, d in re.findall(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                            blockages.group(1)):
            layout.blockages.append((layer, (int(a), int(b), int(c), int(d))))

    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for statement in vias.group(1).split(";"):
            statement = statement.strip()
            if statement.startswith("-"):
                name = statement.split()[1]
                layout.vias[name] = def_via_shapes(statement, path)

    read_special_nets(section(text, "SPECIALNETS", path), layout, path)

    for statement in section(text, "NETS", path).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        layout.nets[plain(name)] = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not layout.nets:
        raise CensusError(f"def: {path} has no nets")
    return layout


def pin_orient(box, orient):
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y),
                        "FW": (y, x), "FE": (-y, -x)}[orient])
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def def_via_shapes(statement, path):
    shapes = []
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                     r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", statement)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y = rule.group(1), rule.group(2), rule.group(3), rule.group(4), \
            rule.group(5), rule.group(6)
        rows, columns = int(rule.group(11) or 1), int(rule.group(12) or 1)
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        enclosure = [int(rule.group(index)) for index in range(7, 11)]
        origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", statement)
        ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
        offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        offsets = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
        for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offsets[0], offsets[1]),
                                      (top, enclosure[2], enclosure[3], offsets[2], offsets[3])):
            shapes.append((layer, (ox + dx - width // 2 - ex, oy + dy - height // 2 - ey,
                                   ox + dx + width - width // 2 + ex, oy + dy + height - height // 2 + ey)))
        return shapes
    for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        shapes.append((layer, (int(a), int(b), int(c), int(d))))
    if not shapes:
        raise CensusError(f"def: via not read in {path}: {statement[:80]}")
    return shapes


def read_special_nets(text, layout, path):
    heads = list(re.finditer(r"^\s*- (\S+)", text, re.M))
    for head, following in zip(heads, heads[1:] + [None]):
        net = plain(head.group(1))
        body = text[head.end():following.start() if following else len(text)]
        for part in re.split(r"\s(?=(?:\+ ROUTED|NEW) )", body):
            match = re.match(r"(?:\+ ROUTED|NEW) (\S+) (\d+)(.*)", part, re.S)
            if not match:
                continue
            layer, width, rest = match.group(1), int(match.group(2)), match.group(3).split(";")[0]
            rest = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", " ", rest)
            points = []
            for item in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)|([A-Za-z]\S*)", rest):
                if item.group(3):
                    if not points:
                        raise CensusError(f"def: special via with no point in {path}: {part[:80]}")
                    layout.special_shapes.append(("via", item.group(3), points[-1], net))
                    continue
                x = points[-1][0] if item.group(1) == "*" else int(item.group(1))
                y = points[-1][1] if item.group(2) == "*" else int(item.group(2))
                points.append((x, y))
            half = width // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + width - half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + width - half)
                layout.special_shapes.append(("wire", layer, box, net))


# guides, report and log

def read_guides(path, layers):
    guides = {}
    name, boxes = None, None
    with open(need_file(path, "guide")) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if boxes is None:
                if len(words) == 1 and words[0] not in "()":
                    name = plain(words[0])
                elif words == ["("] and name is not None:
                    boxes = []
                else:
                    raise CensusError(f"guide: line {number} of {path} is not read: {line.strip()[:80]}")
                continue
            if words == [")"]:
                guides[name] = boxes
                name, boxes = None, None
                continue
            if len(words) != 5 or words[4] not in layers:
                raise CensusError(f"guide: line {number} of {path} is not read: {line.strip()[:80]}")
            try:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
            except ValueError:
                raise CensusError(f"guide: line {number} of {path} is not read: {line.strip()[:80]}") from None
    if boxes is not None:
        raise CensusError(f"guide: {path} ends inside the guide of {name}")
    if not guides:
        raise CensusError(f"guide: {path} holds no net")
    return guides


def read_congestion(path):
    lines = need_file(path, "report").read_text().splitlines()
    edges = []
    entry = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.match(r"violation type: (Horizontal|Vertical) congestion$", line)
        if match:
            entry = {"direction": match.group(1)[0], "line": number}
            edges.append(entry)
            continue
        if entry is None:
            raise CensusError(f"report: line {number} of {path} is not read: {line.strip()[:80]}")
        match = re.match(r"\tsrcs:((?: net:\S+)*)\s*$", line)
        if match and "nets" not in entry:
            entry["nets"] = [plain(word[4:]) for word in match.group(1).split()]
            continue
        match = re.match(r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", line)
        if match and "capacity" not in entry:
            entry["capacity"], entry["usage"], entry["congestion"] = (int(value) for value in match.groups())
            continue
        match = re.match(r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer -$", line)
        if match and "box" not in entry:
            entry["box"] = tuple(round(float(value) * DBU) for value in match.groups())
            continue
        raise CensusError(f"report: line {number} of {path} is not read: {line.strip()[:80]}")
    for entry in edges:
        for field in ("nets", "capacity", "box"):
            if field not in entry:
                raise CensusError(f"report: the violation at line {entry['line']} of {path} has no {field}")
    return edges


def read_log(path, first_pass=False):
    text = need_file(path, "log").read_text()
    log = {"tables": [], "pitches": {}, "closer_tracks": "GRT-9013" in text}
    for table in re.finditer(r"\[INFO GRT-0053\] Routing resources analysis:\n(.*?)\n-+\n(.*?)\n-+\n", text, re.S):
        rows = {}
        for line in table.group(2).splitlines():
            match = re.match(r"(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%$", line.strip())
            if not match:
                raise CensusError(f"log: resources line not read in {path}: {line.strip()}")
            rows[match.group(1)] = (int(match.group(3)), int(match.group(4)))
        log["tables"].append(rows)
    if not log["tables"]:
        raise CensusError(f"log: {path} has no GRT-0053 resources table")
    for layer, pitch, via_pitch in re.findall(r"GRT-0088\] Layer (\S+)\s+Track-Pitch = ([\d.]+)\s+line-2-Via Pitch: "
                                              r"([\d.]+)", text):
        log["pitches"][layer] = (dbu(pitch), dbu(via_pitch))
    if not log["pitches"]:
        raise CensusError(f"log: {path} has no GRT-0088 pitches")
    routes = re.findall(r"^route: (\d+) gcell edges over the router's reserve", text, re.M)
    if not routes:
        raise CensusError(f"log: {path} has no line 'route: N gcell edges over the router's reserve'")
    log["route_edges"] = int(routes[-1])
    adjusted = re.findall(r"LPN-0155\] Adjustments of layers: (.*)\.$", text, re.M)
    log["adjustments"] = {layer: int(share) / 100 for layer, share in re.findall(r"(\S+) (\d+)%", adjusted[-1])} \
        if adjusted else None
    overflow = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    log["overflow"] = (int(overflow[-1][0]), int(overflow[-1][1])) if overflow else None
    # the first route's guides are judged against the stage's first overflow line, which counts layer by layer
    if first_pass:
        if len(overflow) < 2:
            raise CensusError(f"log: {path} has no GRT-9010 line of a first route ahead of the last route")
        log["overflow"] = (int(overflow[0][0]), int(overflow[0][1]))
        log["route_edges"] = log["overflow"][0]
    if log["overflow"] is None and log["route_edges"]:
        raise CensusError(f"log: {path} states {log['route_edges']} edges over and has no GRT-9010 line")
    return log


def read_adjustments(text):
    words = text.replace("{", " ").replace("}", " ").split()
    if len(words) % 2:
        raise CensusError(f"adjustments: '{text}' is not pairs of layer and share")
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


def setup_adjustments(path):
    match = re.search(r"^set route_adjustments \{(.*)\}", need_file(path, "setup").read_text(), re.M)
    if not match:
        raise CensusError(f"adjustments: {path} has no 'set route_adjustments'")
    return read_adjustments(match.group(1))


# grid

class Grid:
    def __init__(self, layout):
        self.xs = layout.grid_x
        self.ys = layout.grid_y
        self.columns = len(self.xs) - 1
        self.rows = len(self.ys) - 1
        self.step_x = self.xs[1] - self.xs[0]
        self.step_y = self.ys[1] - self.ys[0]

    def column(self, x):
        return min(max(bisect.bisect_right(self.xs, x) - 1, 0), self.columns - 1)

    def row(self, y):
        return min(max(bisect.bisect_right(self.ys, y) - 1, 0), self.rows - 1)

    def edge_count(self, direction):
        return (self.columns - 1, self.rows) if direction == "H" else (self.columns, self.rows - 1)


# capacity

def obstructions(layout, macros, layers):
    """Obstructions of each layer as (box, spacing, owner): an instance, a supply net, a blockage or a top pin."""
    found = collections.defaultdict(list)
    for name, (master, x, y, orient) in layout.components.items():
        macro = macros.get(master)
        if macro is None:
            raise CensusError(f"lef: no view of {master}, the master of {name}")
        for layer, box, spacing in macro.obstructions:
            if layer in layers:
                a, b, c, d = orient_box(box, macro.size, orient)
                found[layer].append(((x + a, y + b, x + c, y + d), spacing, name))
        for direction, use, shapes in macro.pins.values():
            for layer, box in shapes:
                if layer in layers:
                    a, b, c, d = orient_box(box, macro.size, orient)
                    found[layer].append(((x + a, y + b, x + c, y + d), None, name))
    for number, (layer, box) in enumerate(layout.blockages):
        if layer in layers:
            found[layer].append((box, None, f"blockage {number}"))
    for layer, box, name in layout.port_shapes:
        if layer in layers:
            found[layer].append((box, None, f"port {name}"))
    for kind, first, second, net in layout.special_shapes:
        if kind == "wire":
            if first in layers:
                found[first].append((second, None, f"wire {net}"))
            continue
        if first not in layout.vias:
            raise CensusError(f"def: special wiring uses via {first}, which the DEF does not define")
        x, y = second
        for layer, (a, b, c, d) in layout.vias[first]:
            if layer in layers:
                found[layer].append(((x + a, y + b, x + c, y + d), None, net))
    return found


def layer_tracks(layout, layer, log):
    axis = "Y" if layer.direction == "H" else "X"
    if (layer.name, axis) not in layout.tracks:
        raise CensusError(f"def: no {axis} tracks on {layer.name}")
    start, count, step = layout.tracks[(layer.name, axis)]
    last = start + (count - 1) * step
    if layer.name in log["closer"]:
        step = log["pitches"][layer.name][1]
        count = (last - start) // step + 1
    return [start + index * step for index in range(count)], step


def pin_access(layout, macros, layer, grid):
    """One track for each block pin on the layer, on the edge out of the pin's gcell on the pin's side."""
    extra = collections.Counter()
    for name, (master, x, y, orient) in layout.components.items():
        macro = macros[master]
        if macro.kind != "BLOCK":
            continue
        w, h = macro.size if orient in ("N", "S", "FN", "FS") else macro.size[::-1]
        for direction, use, shapes in macro.pins.values():
            if use in ("POWER", "GROUND"):
                continue
            boxes = [orient_box(box, macro.size, orient) for shape_layer, box in shapes if shape_layer == layer.name]
            if not boxes:
                continue
            a, b, c, d = boxes[0]
            column, row = grid.column(x + (a + c) // 2), grid.row(y + (b + d) // 2)
            if layer.direction == "V":
                if d >= h:
                    extra[(column, row)] += 1
                elif b <= 0 and row > 0:
                    extra[(column, row - 1)] += 1
            else:
                if c >= w:
                    extra[(column, row)] += 1
                elif a <= 0 and column > 0:
                    extra[(column - 1, row)] += 1
    return extra


def layer_capacity(layout, macros, layer, shapes, grid, log, adjustment, supplies=()):
    """Free tracks and capacity of every edge of a layer, as lists indexed [row][column] of the edge's first gcell."""
    tracks, step = layer_tracks(layout, layer, log)
    horizontal = layer.direction == "H"
    across = grid.ys if horizontal else grid.xs
    along = grid.xs if horizontal else grid.ys
    centres = [(along[index] + along[index + 1]) // 2 for index in range(len(along) - 1)]
    edges = len(centres) - 1
    half = (layer.width or step // 2) // 2
    spans = [collections.defaultdict(list) for _ in tracks]
    for (x0, y0, x1, y1), spacing, owner in shapes:
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first = max(bisect.bisect_right(centres, start - half) - 1, 0)
        last = min(bisect.bisect_left(centres, end + half) - 1, edges - 1)
        if first > last:
            continue
        # The router counts the vias of two supply nets in one lane by the larger of the tracks that they block, not
        # by both; everything else is joined.
        key = owner if owner in supplies else ""
        if spacing is None:
            spacing = layer.spacing_to(min(x1 - x0, y1 - y0), end - start)
        reach = half + spacing
        for index in range(bisect.bisect_right(tracks, low - reach), bisect.bisect_left(tracks, high + reach)):
            spans[index][key].append((first, last))
    lanes = len(across) - 1
    count = [0] * lanes
    blocked = [{} for _ in range(lanes)]
    for index, position in enumerate(tracks):
        lane = bisect.bisect_right(across, position) - 1
        if lane < 0 or lane >= lanes:
            continue
        count[lane] += 1
        if not spans[index]:
            continue
        taken = merge_ranges(spans[index].get("", []))
        for owner, ranges in spans[index].items():
            ranges = taken if owner == "" else subtract(merge_ranges(ranges), taken)
            marks = blocked[lane].get(owner)
            if marks is None:
                marks = blocked[lane][owner] = [0] * (edges + 1)
            for low_edge, high_edge in ranges:
                marks[low_edge] += 1
                marks[high_edge + 1] -= 1
    bonus = pin_access(layout, macros, layer, grid)
    free, capacity = [], []
    for lane in range(lanes):
        others = [0] * edges
        most = [0] * edges
        for owner, marks in blocked[lane].items():
            running = 0
            for edge in range(edges):
                running += marks[edge]
                if owner == "":
                    others[edge] = running
                elif running > most[edge]:
                    most[edge] = running
        free_row = [count[lane] - others[edge] - most[edge] for edge in range(edges)]
        capacity_row = []
        for edge, value in enumerate(free_row):
            column, line = (edge, lane) if horizontal else (lane, edge)
            # the router's adjustment never takes an edge's last free track
            kept = max(math.floor(value * (1 - adjustment) + 1e-9), 1) if value > 0 else 0
            capacity_row.append(kept + bonus[(column, line)])
        free.append(free_row)
        capacity.append(capacity_row)
    if horizontal:
        return free, capacity
    return transpose(free), transpose(capacity)


def merge_ranges(ranges):
    merged = []
    for first, last in sorted(ranges):
        if merged and first <= merged[-1][1] + 1:
            merged[-1][1] = max(merged[-1][1], last)
        else:
            merged.append([first, last])
    return merged


def subtract(ranges, taken):
    left = []
    for first, last in ranges:
        for low, high in taken:
            if high < first or low > last:
                continue
            if low > first:
                left.append([first, low - 1])
            first = high + 1
            if first > last:
                break
        if first <= last:
            left.append([first, last])
    return left


def transpose(table):
    return [list(column) for column in zip(*table)]


# usage

def read_usage(guides, layers, grid, routed, wanted):
    """Nets crossing each edge on each routed layer, counted once a net, and the nets of the wanted edges."""
    usage = {}
    for name in routed:
        columns, rows = grid.edge_count(layers[name].direction)
        usage[name] = [[0] * columns for _ in range(rows)]
    crossing = collections.defaultdict(list)
    names = sorted(guides)
    skipped = collections.Counter()
    for number, net in enumerate(names):
        edges = set()
        for x0, y0, x1, y1, layer in guides[net]:
            first_column, last_column = grid.column(x0), grid.column(x1 - 1)
            first_row, last_row = grid.row(y0), grid.row(y1 - 1)
            if layer not in usage:
                if first_column != last_column or first_row != last_row:
                    skipped[layer] += 1
                continue
            if layers[layer].direction == "H":
                if first_row != last_row:
                    skipped[layer] += 1
                for row in range(first_row, last_row + 1):
                    for column in range(first_column, last_column):
                        edges.add((layer, column, row))
            else:
                if first_column != last_column:
                    skipped[layer] += 1
                for column in range(first_column, last_column + 1):
                    for row in range(first_row, last_row):
                        edges.add((layer, column, row))
        for key in edges:
            layer, column, row = key
            usage[layer][row][column] += 1
            if key in wanted:
                crossing[key].append(number)
    return usage, crossing, names, skipped


# nets

class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.masters = {name: entry[0] for name, entry in layout.components.items()}
        self.pins_of = collections.defaultdict(dict)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if layout.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                self.pins_of[inst][pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))
        self.roots = {}
        self.finals = {}
        self.units = {}

    def direction(self, inst, pin):
        macro = self.macros.get(self.masters.get(inst))
        if macro is None or pin not in macro.pins:
            return None
        return macro.pins[pin][0]

    def inserted(self, inst):
        """A buffer, inverter or delay cell that the flow put in, which nets are traced through."""
        if inst == "PIN" or "." in inst or NAMELESS_CELL.match(inst) or inst.startswith("spare_"):
            return False
        return bool(INSERTED_CELL.match(self.masters.get(inst, "")))

    def through(self, inst, direction):
        macro = self.macros[self.masters[inst]]
        for pin, (pin_direction, use, shapes) in macro.pins.items():
            if pin_direction == direction and use not in ("POWER", "GROUND"):
                return self.pins_of[inst].get(pin)
        return None

    def root(self, net):
        if net in self.roots:
            return self.roots[net]
        seen = {net}
        current = net
        found = self.driver.get(net)
        while found and self.inserted(found[0]):
            upstream = self.through(found[0], "INPUT")
            if upstream is None or upstream in seen:
                break
            seen.add(upstream)
            current = upstream
            found = self.driver.get(current)
        self.roots[net] = found
        return found

    def final_sinks(self, net):
        if net in self.finals:
            return self.finals[net]
        self.finals[net] = []
        found = []
        for inst, pin in self.sinks.get(net, []):
            if inst != "PIN" and ANTENNA_CELL.match(self.masters.get(inst, "")):
                continue
            if self.inserted(inst):
                downstream = self.through(inst, "OUTPUT")
                if downstream:
                    found.extend(self.final_sinks(downstream))
                continue
            found.append((inst, pin))
        self.finals[net] = found
        return found

    def unit(self, net, depth=0):
        if net in self.units:
            return self.units[net]
        root = self.root(net)
        if root is None:
            found = "undriven"
        elif root[0] == "PIN":
            found = "top ports"
        elif NAMELESS_CELL.match(root[0]):
            # a gate with no name of its unit takes the unit that most of its inputs come from
            self.units[net] = "unnamed logic"
            votes = collections.Counter()
            if depth < 6:
                for pin, upstream in self.pins_of[root[0]].items():
                    if self.direction(root[0], pin) == "INPUT":
                        votes[self.unit(upstream, depth + 1)] += 1
            for other in ("unnamed logic", "top ports", "undriven", "spare groups"):
                votes.pop(other, None)
            found = votes.most_common(1)[0][0] if votes else "unnamed logic"
            if depth:
                del self.units[net]
                return found
        elif "." in root[0]:
            found = unit_name(root[0])
        elif self.macros[self.masters[root[0]]].kind == "BLOCK":
            found = root[0]
        elif root[0].startswith("spare_"):
            found = "spare groups"
        else:
            found = "top level"
        self.units[net] = found
        return found

    def kind(self, net):
        root = self.root(net)
        sinks = self.final_sinks(net)
        root_inst, root_pin = root if root else (None, None)
        root_master = self.masters.get(root_inst, "")
        sink_pins = [(inst, pin, self.masters.get(inst, "")) for inst, pin in sinks]
        if root_inst == "PIN" and root_pin == "clk" or CLOCK_GATE.match(root_master) or \
                (sink_pins and all(pin in CLOCK_PINS and inst != "PIN" for inst, pin, master in sink_pins)):
            return "clock"
        if root_inst == "PIN" and root_pin == "dft_scan_en" or \
                (sink_pins and all(scan_input(inst, pin) for inst, pin, master in sink_pins)):
            return "scan"
        if root_inst and SRAM_MASTER.match(root_master) and root_pin.startswith("A_DOUT"):
            return "read data"
        if root_inst and CAPTURE_UNIT.match(unit_name(root_inst)):
            return "read data"
        if root_inst and root_inst != "PIN" and "D" in self.pins_of[root_inst]:
            upstream = self.root(self.pins_of[root_inst]["D"])
            if upstream and SRAM_MASTER.match(self.masters.get(upstream[0], "")) and upstream[1].startswith("A_DOUT"):
                return "read data"
        if any(SRAM_MASTER.match(master) and pin.startswith("A_DIN") for inst, pin, master in sink_pins):
            return "write data"
        if any(SRAM_MASTER.match(master) and SRAM_CONTROL_PINS.match(pin) for inst, pin, master in sink_pins):
            return "address and control"
        if any(master == "lbist_engine" and pin.startswith("load_") for inst, pin, master in sink_pins) or \
                (root_master == "lbist_engine" and root_pin == "load_request"):
            return "load bus"
        if any(master == "lbist_engine" and pin.startswith("ctl_") for inst, pin, master in sink_pins) or \
                (root_master == "lbist_engine" and root_pin.startswith(("ctl_", "res_"))) or \
                self.unit(net) == "u_scheduler":
            return "scheduler and control"
        if self.unit(net) in ("u_packet_decoder", "u_host_bridge"):
            return "host bus"
        if channel_end(root_inst, root_pin, root_master) or \
                any(channel_end(inst, pin, master) for inst, pin, master in sink_pins):
            return "channel bits"
        return "other"

    def repaired(self, net):
        found = self.driver.get(net)
        return bool(found and self.inserted(found[0]) and not TREE_OR_PORT_CELL.match(found[0]))


def unit_name(inst):
    return inst.split(".", 1)[0] if inst else ""


def scan_input(inst, pin):
    if inst == "PIN":
        return pin.startswith("dft_scan_out")
    return pin in ("SCE", "SCD") or pin.startswith(("dft_scan_in", "dft_scan_en"))


def channel_end(inst, pin, master):
    if not inst:
        return False
    if inst == "PIN":
        return bool(re.match(r"dom\d+_", pin))
    if master == "lbist_engine":
        return pin.startswith(("chan_", "dom_"))
    return unit_name(inst).startswith("u_retime")


# segments

class Band:
    """A channel, strip or gap, with the macros along its two sides, cut into pieces of about ten gcells."""

    def __init__(self, name, kind, box, lower=(), upper=()):
        self.name = name
        self.kind = kind
        self.box = box
        self.lower = sorted(lower)
        self.upper = sorted(upper)
        self.pieces = []

    def bounds(self):
        return sorted({value for x0, x1, name in self.lower + self.upper for value in (x0, x1)})


def macro_boxes(layout, macros):
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        macro = macros[master]
        if macro.kind != "BLOCK":
            continue
        w, h = macro.size if orient in ("N", "S", "FN", "FS") else macro.size[::-1]
        boxes[name] = (master, (x, y, x + w, y + h))
    return boxes


def short(name):
    return name[:-len(".u_macro")] if name.endswith(".u_macro") else name


def sram_rows(boxes):
    srams = sorted((box[1], box[3], box[0], box[2], name) for name, (master, box) in boxes.items()
                   if SRAM_MASTER.match(master))
    rows = []
    for y0, y1, x0, x1, name in srams:
        if rows and y0 < rows[-1]["top"]:
            row = rows[-1]
            row["top"] = max(row["top"], y1)
            row["bottom"] = min(row["bottom"], y0)
        else:
            row = {"top": y1, "bottom": y0, "macros": []}
            rows.append(row)
        row["macros"].append((x0, x1, short(name)))
    for row in rows:
        row["macros"].sort()
    return rows


def find_bands(layout, macros):
    boxes = macro_boxes(layout, macros)
    engines = [(box[0], box[2], short(name), box) for name, (master, box) in boxes.items() if master == "lbist_engine"]
    if len(engines) != 4:
        raise CensusError(f"segments: {len(engines)} engines in the layout, where four are placed")
    rows = sram_rows(boxes)
    if len(rows) != 3:
        raise CensusError(f"segments: the SRAMs stand in {len(rows)} rows, where three are placed")
    south_row, middle_row, north_row = rows
    middle = (layout.die[1] + layout.die[3]) / 2
    south = [entry[:3] for entry in engines if entry[3][3] < middle]
    north = [entry[:3] for entry in engines if entry[3][1] > middle]
    if len(south) != 2 or len(north) != 2:
        raise CensusError("segments: the engines do not stand two south and two north of the die's middle")
    south_top = max(entry[3][3] for entry in engines if entry[3][3] < middle)
    south_bottom = min(entry[3][1] for entry in engines if entry[3][3] < middle)
    north_bottom = min(entry[3][1] for entry in engines if entry[3][1] > middle)
    north_top = max(entry[3][3] for entry in engines if entry[3][1] > middle)
    below_strip = [(box[0], box[2], short(name)) for name, (master, box) in boxes.items()
                   if master != "lbist_engine" and box[3] <= south_bottom]
    die_x0, die_y0, die_x1, die_y1 = layout.die

    def across(*sides):
        values = [value for side in sides for x0, x1, name in side for value in (x0, x1)]
        return min(values), max(values)

    bands = []
    x0, x1 = across(north_row["macros"], north)
    bands.append(Band("north channel", "channel", (x0, north_row["top"], x1, north_bottom),
                      north_row["macros"], north))
    x0, x1 = across(middle_row["macros"], north_row["macros"])
    bands.append(Band("central channel", "channel", (x0, middle_row["top"], x1, north_row["bottom"]),
                      middle_row["macros"], north_row["macros"]))
    x0, x1 = across(south, south_row["macros"])
    bands.append(Band("south channel", "channel", (x0, south_top, x1, south_row["bottom"]), south,
                      south_row["macros"]))
    bands.append(Band("north strip", "strip", (die_x0, north_top, die_x1, die_y1), north))
    bands.append(Band("south strip", "strip", (die_x0, die_y0, die_x1, south_bottom), below_strip, south))
    for label, row in (("row N", north_row), ("row M", middle_row), ("row S", south_row)):
        for (a0, a1, a), (c0, c1, c) in zip(row["macros"], row["macros"][1:]):
            if c0 > a1:
                bands.append(Band(f"{label} gap {a}|{c}", "gap", (a1, row["bottom"], c0, row["top"])))
    band_west = min(entry[0] for row in rows for entry in row["macros"])
    bands.append(Band("west end of the SRAM band", "gap", (die_x0, south_row["bottom"], band_west,
                                                           north_row["top"])))
    return bands


def cut_pieces(band, grid):
    """Pieces of a band of about ten gcells, each with its cut lines, the gcell boundaries across the band."""
    x0, y0, x1, y1 = band.box

    # a gcell that reaches into the band by less than a tenth of its size stands on the macro beside it
    def inside(edges, low, high):
        return [index for index in range(len(edges) - 1)
                if min(edges[index + 1], high) - max(edges[index], low) >= (edges[index + 1] - edges[index]) / 10]

    if band.kind == "gap":
        lines = [index for index in range(1, grid.rows) if y0 <= grid.ys[index] < y1]
        lanes = inside(grid.xs, x0, x1)
        stops = [y0, y1]
        position = grid.ys
    else:
        lines = [index for index in range(1, grid.columns) if x0 <= grid.xs[index] < x1]
        lanes = inside(grid.ys, y0, y1)
        stops = sorted({x0, x1} | {value for value in band.bounds() if x0 < value < x1})
        position = grid.xs
    for low, high in zip(stops, stops[1:]):
        chosen = [line for line in lines if low <= position[line] < high]
        if not chosen:
            continue
        count = max(1, round(len(chosen) / PIECE_GCELLS))
        size, extra = divmod(len(chosen), count)
        start = 0
        for part in range(count):
            length = size + (1 if part < extra else 0)
            band.pieces.append({"lines": chosen[start:start + length], "lanes": lanes, "from": low, "to": high})
            start += length


def cut_edges(band, line, lanes):
    """Edges of one cut line, as (column, row) of each edge's first gcell."""
    if band.kind == "gap":
        return [(lane, line - 1) for lane in lanes]
    return [(line - 1, lane) for lane in lanes]


def band_layers(band, layers, routed):
    direction = "V" if band.kind == "gap" else "H"
    return [name for name in routed if layers[name].direction == direction]


def piece_title(band, piece):
    if band.kind == "gap":
        return band.name
    middle = (piece["from"] + piece["to"]) / 2

    def side(macros):
        for x0, x1, name in macros:
            if x0 <= middle < x1:
                return name
        if len(macros) == 1:
            return None
        west = [name for x0, x1, name in macros if x1 <= middle]
        east = [name for x0, x1, name in macros if x0 > middle]
        if west and east:
            return f"gap {west[-1]}|{east[0]}"
        return f"west of {east[0]}" if east else f"east of {west[-1]}"

    sides = [side(macros) for macros in (band.lower, band.upper) if macros]
    return f"{band.name}, {' / '.join(name for name in sides if name)}"


def place(bands, boxes, x, y):
    """What a point of the die lies in: a band and the macros beside it, or a macro."""
    for band in bands:
        x0, y0, x1, y1 = band.box
        if x0 <= x < x1 and y0 <= y < y1:
            return piece_title(band, {"from": x, "to": x})
    for name, (master, box) in boxes.items():
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return f"over {short(name)}"
    return "elsewhere"


# report

def top(counter, count=4):
    return ", ".join(f"{name} {value}" for name, value in counter.most_common(count)) or "-"


def summarize(numbers, names, netlist):
    units = collections.Counter()
    kinds = collections.Counter()
    repaired = 0
    for number in numbers:
        net = names[number]
        units[netlist.unit(net)] += 1
        kinds[netlist.kind(net)] += 1
        repaired += netlist.repaired(net)
    return units, kinds, repaired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the level's DEF after global route")
    parser.add_argument("--guide", required=True, help="the route guides written after the route")
    parser.add_argument("--congestion", required=True, help="the router's congestion report")
    parser.add_argument("--log", required=True, help="the stage's log, with the router's resources table")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a cell or macro LEF, once for each")
    parser.add_argument("--adjustments", help="layer and share pairs, as the flow's route_adjustments")
    parser.add_argument("--setup", help="a flow setup file whose route_adjustments are read")
    parser.add_argument("--free-share", type=float, help="fail where a piece's worst cut keeps less free")
    parser.add_argument("--no-overflow", action="store_true", help="fail where an edge is over the reserve")
    parser.add_argument("--json", help="where the figures are written")
    parser.add_argument("--first-pass", action="store_true",
                        help="the guides and report are the stage's first route, judged by its first overflow line")
    arguments = parser.parse_args()

    faults = []
    try:
        figures, text = census(arguments, faults)
    except CensusError as error:
        print(f"channel-census: {error}")
        print(f"channel-census: FAIL {error}")
        sys.exit(1)
    print(text, end="")
    if arguments.json:
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(figures, indent=1) + "\n")
    if faults:
        for fault in faults:
            print(f"channel-census: {fault}")
        print(f"channel-census: FAIL {'; '.join(faults)}")
        sys.exit(1)
    print("channel-census: PASS")


def census(arguments, faults):
    lines = []

    def say(line=""):
        lines.append(line)

    inputs = [("def", arguments.layout), ("guide", arguments.guide), ("report", arguments.congestion),
              ("log", arguments.log), ("tech lef", arguments.tech_lef)] + [("lef", path) for path in arguments.lef]
    if arguments.setup:
        inputs.append(("setup", arguments.setup))
    missing = [f"{what}: {path} is missing" for what, path in inputs if not Path(path).is_file()]
    if missing:
        raise CensusError("; ".join(missing))
    layers = {}
    read_tech_lef(need_file(arguments.tech_lef, "tech lef"), layers)
    macros = {}
    if not arguments.lef:
        raise CensusError("lef: no cell or macro LEF given")
    for path in arguments.lef:
        read_macro_lef(need_file(path, "lef"), macros)
    if arguments.adjustments:
        adjustments = read_adjustments(arguments.adjustments)
    elif arguments.setup:
        adjustments = setup_adjustments(arguments.setup)
    else:
        raise CensusError("adjustments: give --adjustments or --setup")
    log = read_log(arguments.log, arguments.first_pass)
    report = read_congestion(arguments.congestion)
    layout = read_def(arguments.layout)
    grid = Grid(layout)

    routed = [name for name in layers if name in adjustments]
    for name in routed:
        if layers[name].direction is None or name not in log["pitches"]:
            raise CensusError(f"log: {name} is routed but has no direction or no GRT-0088 pitch")
    table = log["tables"][-1]
    for name in routed:
        if name not in table:
            raise CensusError(f"log: the last GRT-0053 table has no row for {name}")
    first = log["tables"][0]
    log["closer"] = {name for name in routed
                     if log["closer_tracks"] and first.get(name, table[name])[0] != table[name][0]}
    if log["adjustments"] is not None:
        for name in routed:
            if abs(log["adjustments"].get(name, 0.0) - adjustments[name]) > 1e-9:
                faults.append(f"{name} adjustment {adjustments[name]} against {log['adjustments'].get(name, 0.0)} in "
                              f"the log's LPN-0155 line")

    shapes = obstructions(layout, macros, set(routed))
    free, capacity = {}, {}
    supplies = {shape[3] for shape in layout.special_shapes}
    for name in routed:
        free[name], capacity[name] = layer_capacity(layout, macros, layers[name], shapes[name], grid, log,
                                                    adjustments[name], supplies)

    bands = find_bands(layout, macros)
    boxes = macro_boxes(layout, macros)
    wanted = set()
    for band in bands:
        cut_pieces(band, grid)
        for piece in band.pieces:
            for line in piece["lines"]:
                for column, row in cut_edges(band, line, piece["lanes"]):
                    for name in band_layers(band, layers, routed):
                        wanted.add((name, column, row))
    reported = []
    for entry in report:
        x0, y0, x1, y1 = entry["box"]
        column, row = grid.column(x0 + 1), grid.row(y0 + 1)
        if (grid.xs[column], grid.ys[row], grid.xs[column + 1], grid.ys[row + 1]) != (x0, y0, x1, y1):
            raise CensusError(f"report: the box at line {entry['line']} is not one gcell")
        entry["edge"] = (column, row)
        entry["layers"] = [name for name in routed if layers[name].direction == entry["direction"]]
        for name in entry["layers"]:
            wanted.add((name, column, row))
        reported.append(entry)

    guides = read_guides(arguments.guide, set(layers) | {"Metal1"})
    usage, crossing, names, skipped = read_usage(guides, layers, grid, routed, wanted)
    netlist = Netlist(layout, macros)
    missing = [name for name in names if name not in layout.nets]
    if missing:
        faults.append(f"{len(missing)} nets of the guides are not in the DEF, such as {missing[0]}")

    say(f"channel-census: layout {arguments.layout}")
    say(f"channel-census: guides {arguments.guide}, {len(names):,} nets; report {arguments.congestion}, "
        f"{len(report)} edges; log {arguments.log}")
    stated = "as the log's LPN-0155 line states" if log["adjustments"] is not None else "the log states none"
    say(f"channel-census: layer adjustments {', '.join(f'{name} {adjustments[name]}' for name in routed)} ({stated}); "
        f"gcells {um(grid.step_x):.1f} by {um(grid.step_y):.1f} um, {grid.columns} by {grid.rows}")
    if skipped:
        say("channel-census: guide boxes not counted: " +
            ", ".join(f"{count} on {name}" for name, count in sorted(skipped.items())) +
            " (Metal1 is not routed, and a box that spans gcells across its layer's direction crosses no edge "
            "that way)")
    say()

    figures = {"inputs": {"def": arguments.layout, "guide": arguments.guide, "congestion": arguments.congestion,
                          "log": arguments.log, "adjustments": adjustments},
               "rules": {"capacity": CAPACITY_RULE, "kinds": dict(KIND_RULES), "unit": UNIT_RULE}}

    # calibration: layer totals
    say("calibration against the router's resources table (last GRT-0053 of the log)")
    say(f"  {'layer':10} {'tracks':>8} {'free':>9} {'original':>9} {'':>7} {'derated':>9} {'router':>9} "
        f"{'difference':>11}")
    totals = {}
    for name in routed:
        free_sum = sum(map(sum, free[name]))
        capacity_sum = sum(map(sum, capacity[name]))
        router = table[name][1]
        share = (capacity_sum - router) / router if router else 0
        note = "closer" if name in log["closer"] else "DEF"
        original = (free_sum - table[name][0]) / table[name][0] if table[name][0] else 0
        say(f"  {name:10} {note:>8} {free_sum:>9,} {table[name][0]:>9,} {original:>+7.2%} {capacity_sum:>9,} "
            f"{router:>9,} {capacity_sum - router:>+7,} {share:>+6.2%}")
        totals[name] = {"free": free_sum, "router_original": table[name][0], "census": capacity_sum,
                        "router_derated": router, "share": share, "tracks": note}
        if abs(share) > TOTAL_TOLERANCE:
            faults.append(f"{name} capacity {capacity_sum:,} against the router's {router:,} ({share:+.2%}, "
                          f"beyond {TOTAL_TOLERANCE:.1%})")
    say(f"  The census matches the Derated column, the capacity that the router routes on. Free is the census's "
        f"free tracks before the adjustment, beside the router's Original column.")
    figures["totals"] = totals
    say()

    # calibration: reported edges
    say("over-reserve edges of the report: the router's and the census's capacity/usage, the census's by layer, and the "
        "nets by unit and by kind")
    say("  (the box is the edge's first gcell, as the report gives it; a horizontal edge leads east from it, a vertical "
        "one north)")
    say(f"  {'gcell (um)':30} {'dir':3} {'router':>7} {'census':>7} {'by layer':40} place; nets by unit; by kind")
    edges_out = []
    for entry in reported:
        column, row = entry["edge"]
        census_capacity = sum(capacity[name][row][column] for name in entry["layers"])
        census_usage = sum(usage[name][row][column] for name in entry["layers"])
        over = sum(max(0, usage[name][row][column] - capacity[name][row][column]) for name in entry["layers"])
        numbers = sorted({number for name in entry["layers"] for number in crossing[(name, column, row)]})
        census_nets = {names[number] for number in numbers}
        units, kinds, repaired = summarize(numbers, names, netlist)
        x0, y0, x1, y1 = entry["box"]
        position = f"x {um(x0):.1f}-{um(x1):.1f} y {um(y0):.1f}-{um(y1):.1f}"
        by_layer = " ".join(f"{name} {capacity[name][row][column]}/{usage[name][row][column]}"
                            for name in entry["layers"])
        where = place(bands, boxes, (x0 + x1) // 2, (y0 + y1) // 2)
        say(f"  {position:30} {entry['direction']:3} {entry['capacity']:>3}/{entry['usage']:<3} "
            f"{census_capacity:>3}/{census_usage:<3} {by_layer:40} {where}; {top(units)}; {top(kinds, 3)}; "
            f"{repaired} of {len(numbers)} nets from repair buffers")
        if abs(census_capacity - entry["capacity"]) > EDGE_TOLERANCE:
            faults.append(f"edge {position} {entry['direction']}: capacity {census_capacity} against the router's "
                          f"{entry['capacity']}")
        if census_usage != entry["usage"]:
            faults.append(f"edge {position} {entry['direction']}: usage {census_usage} against the router's "
                          f"{entry['usage']}")
        if census_nets != set(entry["nets"]):
            faults.append(f"edge {position} {entry['direction']}: {len(census_nets ^ set(entry['nets']))} nets differ "
                          f"from the report's list")
        edges_out.append({"x_um": um(x0), "y_um": um(y0), "direction": entry["direction"], "place": where,
                          "router": {"capacity": entry["capacity"], "usage": entry["usage"],
                                     "congestion": entry["congestion"]},
                          "census": {"capacity": census_capacity, "usage": census_usage, "over": over,
                                     "layers": {name: [capacity[name][row][column], usage[name][row][column]]
                                                for name in entry["layers"]}},
                          "units": dict(units), "kinds": dict(kinds), "repair_driven": repaired,
                          "nets": len(numbers)})
    figures["edges"] = edges_out

    report_edges = {(entry["direction"], *entry["edge"]) for entry in reported}
    layer_edges, tracks_over, elsewhere = 0, 0, collections.defaultdict(list)
    for name in routed:
        direction = layers[name].direction
        for row, (capacity_row, usage_row) in enumerate(zip(capacity[name], usage[name])):
            for column, (limit, used) in enumerate(zip(capacity_row, usage_row)):
                if used <= limit:
                    continue
                if (direction, column, row) in report_edges:
                    layer_edges += 1
                    tracks_over += used - limit
                else:
                    elsewhere[(direction, column, row)].append((name, limit, used))
    say(f"  At the report's {len(report_edges)} edges the census finds {layer_edges} edges of single layers over the "
        f"reserve by {tracks_over} tracks; the log's route line states {log['route_edges']}" +
        (f" and GRT-9010 {log['overflow'][0]} edges by {log['overflow'][1]} tracks" if log["overflow"] else "") +
        ", counted layer by layer as the census does.")
    if log["overflow"] and (layer_edges, tracks_over) != log["overflow"]:
        faults.append(f"{layer_edges} layer edges {tracks_over} tracks over at the report's edges, where GRT-9010 "
                      f"states {log['overflow'][0]} by {log['overflow'][1]}")
    if layer_edges != log["route_edges"]:
        faults.append(f"{layer_edges} layer edges over at the report's edges, where the log's route line states "
                      f"{log['route_edges']}")
    short_by = 0
    for (direction, column, row), found in sorted(elsewhere.items()):
        shortfall = max(used - limit for name, limit, used in found)
        short_by = max(short_by, shortfall)
        say(f"  not in the report: {describe_edge((direction, column, row), grid)} " +
            ", ".join(f"{name} {limit}/{used}" for name, limit, used in found) +
            f"; the router's capacity there is at least its usage, {shortfall} more than the census's")
        if shortfall > EDGE_TOLERANCE:
            faults.append(f"edge {describe_edge((direction, column, row), grid)}: the census's capacity is "
                          f"{shortfall} tracks under the router's usage, which the router does not report as over")
    say(f"  Tolerance: {EDGE_TOLERANCE} tracks at an edge, {TOTAL_TOLERANCE:.1%} of a layer's total.")
    figures["overflow"] = {"report_edges": len(report_edges), "census_layer_edges": layer_edges,
                           "census_tracks": tracks_over, "route_line": log["route_edges"],
                           "grt_9010": log["overflow"],
                           "census_only": [{"edge": describe_edge(key, grid),
                                            "layers": {name: [limit, used] for name, limit, used in found}}
                                           for key, found in sorted(elsewhere.items())]}
    if arguments.no_overflow and report:
        faults.append(f"{len(report)} edges over the router's reserve, where none may be")
    say()

    # segments
    say("segments: the worst cut of each piece (the gcell boundary across it with the most use against its capacity), "
        "used/available tracks by layer, share free, and the nets that cross it by unit and by kind")
    say(f"  {'segment (below / above)':58} {'piece (um)':17} {'cut (um)':9} {'by layer':44} {'free':>5} "
        f"nets by unit; by kind")
    segments_out = []
    for band in bands:
        names_of_layers = band_layers(band, layers, routed)
        for piece in band.pieces:
            worst = None
            for line in piece["lines"]:
                edges = cut_edges(band, line, piece["lanes"])
                per_layer = {name: [sum(usage[name][row][column] for column, row in edges),
                                    sum(capacity[name][row][column] for column, row in edges)]
                             for name in names_of_layers}
                used = sum(value[0] for value in per_layer.values())
                available = sum(value[1] for value in per_layer.values())
                load = used / available if available else math.inf
                if worst is None or (load, used) > (worst[0], worst[1]):
                    worst = (load, used, available, line, per_layer, edges)
            if worst is None:
                continue
            load, used, available, line, per_layer, edges = worst
            numbers = sorted({number for name in names_of_layers for column, row in edges
                              for number in crossing[(name, column, row)]})
            units, kinds, repaired = summarize(numbers, names, netlist)
            share = 1 - load if available else 0.0
            position = um(grid.ys[line] if band.kind == "gap" else grid.xs[line])
            first, last = piece["lines"][0], piece["lines"][-1]
            axis = grid.ys if band.kind == "gap" else grid.xs
            span = f"{'y' if band.kind == 'gap' else 'x'} {um(axis[first]):.1f}-{um(axis[last]):.1f}"
            by_layer = " ".join(f"{name} {value[0]}/{value[1]}" for name, value in per_layer.items())
            title = piece_title(band, piece)
            say(f"  {title:58} {span:17} {position:<9.1f} {by_layer:44} {share:>5.0%} {top(units, 3)}; "
                f"{top(kinds, 3)}; {len(numbers)} nets, {repaired} from repair buffers")
            segment = {"band": band.name, "kind": band.kind, "title": title, "span": span, "cut_um": position,
                       "layers": {name: {"used": value[0], "available": value[1]} for name, value in per_layer.items()},
                       "used": used, "available": available, "free_share": share, "nets": len(numbers),
                       "repair_driven": repaired, "units": dict(units), "kinds": dict(kinds)}
            segments_out.append(segment)
            if arguments.free_share is not None and share < arguments.free_share:
                faults.append(f"{title} {span}: cut at {position:.1f} um keeps {share:.0%} of its tracks free, "
                              f"under {arguments.free_share:.0%}")
    figures["segments"] = segments_out
    say()
    say("kinds, each net taking the first that fits, after tracing through the buffers, inverters and delay cells "
        "that the flow put in:")
    for kind, rule in KIND_RULES:
        say(f"  {kind}: {rule}")
    say(f"unit: {UNIT_RULE}")
    say(f"capacity: {CAPACITY_RULE}")
    figures["faults"] = list(faults)
    return figures, "\n".join(lines) + "\n"


def describe_edge(edge, grid):
    direction, column, row = edge
    return f"{direction} x {um(grid.xs[column]):.1f} y {um(grid.ys[row]):.1f}"


CAPACITY_RULE = ("tracks of the DEF on each layer's own direction, at the log's line-to-via pitch on layers that the "
                 "router closed up (GRT-9013); a track counts at an edge unless an obstruction, widened across it by "
                 "half the wire width and the spacing of the LEF's table (or the obstruction's own spacing) and along "
                 "it by half the wire width, reaches the stretch between the two gcells' centres; obstructions are "
                 "the cells' and macros' obstructions and pins, routing blockages, special wires and vias and the "
                 "top's pins; the free tracks times one less the adjustment, rounded down, plus one track for each "
                 "signal pin of a block on the edge out of the pin's gcell")
UNIT_RULE = ("the first part of the root driver's instance name; a gate that synthesis or the layout tool left "
             "without one takes the unit that most of its inputs come from, a top port gives 'top ports' and a cell "
             "of the top module itself 'top level'")


if __name__ == "__main__":
    main()
