#!/usr/bin/env python3
"""Holds a placed lbist_top DEF and the top's flow settings to the floorplan and scan targets."""

import argparse
import gzip
import re
import sys
from pathlib import Path

DIE = (2820.0, 2020.0)
DIE_REACH = 0.01
ASPECT = (1.38, 1.42)
BANDS = [
    ("south strip", 115.0), ("south engines", 485.0), ("south channel", 60.0), ("row S", 192.0), ("row M", 198.0),
    ("central channel", 114.0), ("row N", 192.0), ("north channel", 60.0), ("north engines", 485.0),
    ("north strip", 115.0),
]
BAND_REACH = 3.0
STRIP_REACH = 5.0
ENGINE_GAP = (39.0, 40.0)
SRAM_SPAN = 2474.0
SRAM_GAP = 60.0
SPAN_REACH = 2.0
WEST_FREE = 330.0
MONITOR_REACH = 1.0
MONITOR_KEEPOUT = 20.0
CAPTURE_REACH = 50.0
CLOCK_REACH = 5.0
ROW_HEIGHT = 3.78
STRIP_UTILIZATION = 0.70
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
WIDE_TOP_METAL2 = (5.0, 5.0, 50.0)
RECORD_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TABLE_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
ROWS = {
    "row N": (["u_record_ram0", "u_record_ram1", "u_record_ram2"], "north"),
    "row M": (["u_record_ram5", "u_schedule_ram", "u_result_ram", "u_record_ram3"], "north"),
    "row S": (["u_record_ram4", "u_record_ram6", "u_record_ram7"], "south"),
}
ENGINES = {"u_engine0": ("north", "west"), "u_engine1": ("north", "east"),
           "u_engine2": ("south", "west"), "u_engine3": ("south", "east")}
DOMAIN_EDGES = {0: ("north", "west"), 1: ("north", "east"), 2: ("south", "west"), 3: ("south", "east")}
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
SCAN_FLOPS = ("sg13g2_sdfrbp",)
PLAIN_FLOPS = ("sg13g2_dfrbp",)
SPARE_FLOP = re.compile(r"spare_g(\d+)_sdfrbpq_\d+")
# spare flop pins and the tie that each must sit on: (net kind, tie cell kind, tie master, tie pin)
SPARE_TIES = {"CLK": ("low", "tielow", "sg13g2_tielo", "L_LO"), "D": ("low", "tielow", "sg13g2_tielo", "L_LO"),
              "SCD": ("low", "tielow", "sg13g2_tielo", "L_LO"), "SCE": ("low", "tielow", "sg13g2_tielo", "L_LO"),
              "RESET_B": ("high", "tiehigh", "sg13g2_tiehi", "L_HI")}
# cells that pass a signal on unchanged or inverted, with their output pins; delay cells come with hold repair
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
BUFFER_OUTPUTS = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y", "sg13g2_dlygate": "X"}
CLOCK_GATES = ("sg13g2_slgcp",)
MACROS = ("lbist_engine", "vt_monitor", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
DIVIDER_FLOPS = 2
CHAINS = 16
# orientations that turn a pin edge of the abstract: (flips y, flips x)
FLIPS = {"N": (False, False), "FS": (True, False), "S": (True, True), "FN": (False, True)}


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def section(text, name, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if required:
            raise SystemExit(f"check_floorplan_top: the DEF has no {name} section")
        return ""
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = read_text(path)
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        u = self.units
        self.die = [float(v) / u for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((float(x) / u, float(y) / u, int(count) * float(step) / u))
        self.components = {}
        self.unplaced = []
        for line in re.split(r";\s*\n", section(text, "COMPONENTS")):
            match = re.match(r"\s*- (\S+) (\S+)(.*)", line, re.S)
            if not match:
                continue
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if not place:
                self.unplaced.append(name)
                continue
            self.components[name] = {"master": master, "x": float(place.group(2)) / u, "y": float(place.group(3)) / u,
                                     "orient": place.group(4), "status": place.group(1)}
        self.pins = {}
        for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = block.split()[0]
            use = re.search(r"\+ USE (\w+)", block)
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
            pin = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else "INPUT",
                   "layer": None, "at": None, "box": None}
            if layer and place:
                x, y = float(place.group(1)) / u, float(place.group(2)) / u
                box = [float(v) / u for v in layer.groups()[1:]]
                pin["layer"] = layer.group(1)
                pin["box"] = (x + min(box[0], box[2]), y + min(box[1], box[3]), x + max(box[0], box[2]), y + max(box[1], box[3]))
                pin["at"] = ((pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2)
            self.pins[name] = pin
        self.blockages = {"placement": [], "routing": {}}
        for line in section(text, "BLOCKAGES", required=False).splitlines():
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if not rect:
                continue
            box = tuple(float(v) / u for v in rect.groups())
            layer = re.search(r"- LAYER (\S+)", line)
            if layer:
                self.blockages["routing"].setdefault(layer.group(1), []).append(box)
            elif "PLACEMENT" in line:
                self.blockages["placement"].append(box)
        self.nets = {}
        self.segments = {}
        for block in re.split(r";\s*\n", section(text, "NETS")):
            match = re.match(r"\s*- (\S+)(.*)", block, re.S)
            if not match:
                continue
            name, rest = unescape(match.group(1)), match.group(2)
            head = rest.split("+")[0]
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.segments[name] = wiring(rest, u)
        self.special = {}
        for block in re.split(r";\s*\n", section(text, "SPECIALNETS")):
            match = re.match(r"\s*- (\S+)(.*)", block, re.S)
            if not match:
                continue
            shapes = []
            for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ ((?:\( [-\d*]+ [-\d*]+ (?:[-\d*]+ )?\) ?)+)", match.group(2)):
                coords = re.findall(r"\( (\S+) (\S+)", points)
                if len(coords) == 2:
                    (x0, y0), (x1, y1) = coords
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    shapes.append((layer, float(width) / u, float(x0) / u, float(y0) / u, float(x1) / u, float(y1) / u))
            self.special[match.group(1)] = shapes


def wiring(text, units):
    """Straight signal wire pieces as (layer, x0, y0, x1, y1). A patch (RECT) counts as a piece over its own box, and a
    VIRTUAL point only joins two pieces of wire without any metal between them."""
    pieces = []
    for chunk in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT" and points:
                x0, y0, x1, y1 = (float(value) / units for value in tokens[index + 2:index + 6])
                cx, cy = points[-1]
                pieces.append((layer, cx + x0, cy + y0, cx + x1, cy + y1))
                index = tokens.index(")", index) + 1
            elif tokens[index] == "VIRTUAL":
                points = []
                index += 1
            elif tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                if len(points) > 1:
                    pieces.append((layer, *points[-2], *points[-1]))
                index = tokens.index(")", index) + 1
            elif tokens[index] in ("+", ";"):
                break
            else:
                index += 1
    return pieces


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.pin_edges = {}
        self.pins = {}
        self.outputs = {}
        for path in paths:
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if not size:
                    continue
                width, height = float(size.group(1)), float(size.group(2))
                self.sizes[name] = (width, height)
                pins = {}
                self.outputs[name] = set()
                for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                    if re.search(r"USE (POWER|GROUND)", pin_body):
                        continue
                    if re.search(r"DIRECTION OUTPUT", pin_body):
                        self.outputs[name].add(pin)
                    rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                    if rect:
                        x0, y0, x1, y1 = map(float, rect.groups())
                        pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                self.pins[name] = pins
                if pins:
                    south = sum(1 for _, y in pins.values() if y < height / 2)
                    self.pin_edges[name] = "south" if south > len(pins) / 2 else "north"

    def area(self, master):
        width, height = self.sizes[master]
        return width * height


def place_point(component, lef, x, y):
    """A point of a macro's abstract where the component stands."""
    width, height = lef.sizes[component["master"]]
    flip_y, flip_x = FLIPS.get(component["orient"], (False, False))
    if flip_y:
        y = height - y
    if flip_x:
        x = width - x
    return component["x"] + x, component["y"] + y


def box_of(component, lef):
    width, height = lef.sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(boxes, target, share=0.95):
    area = (target[2] - target[0]) * (target[3] - target[1])
    covered = 0.0
    for box in boxes:
        width = min(box[2], target[2]) - max(box[0], target[0])
        height = min(box[3], target[3]) - max(box[1], target[1])
        if width > 0 and height > 0:
            covered += width * height
    return area > 0 and covered >= share * area


def settings(folder):
    values = {}
    text = (Path(folder) / "setup.tcl").read_text()
    for line in text.splitlines():
        match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    bands = re.search(r"set bands \{(.*?)\}", text, re.S)
    values["bands"] = bands.group(1).split() if bands else []
    return values


def find(design, pattern, master=None):
    found = [name for name, comp in design.components.items()
             if re.search(rf"(^|\.){pattern}(\.|$)", name) and (master is None or comp["master"] == master)]
    return found[0] if len(found) == 1 else None


def facing(component, lef):
    edge = lef.pin_edges.get(component["master"])
    if edge is None:
        return None
    flip_y, _ = FLIPS.get(component["orient"], (False, False))
    return {"south": "north", "north": "south"}[edge] if flip_y else edge


class Checker:
    def __init__(self, design, lef, setting, used_spares=False):
        self.design = design
        self.lef = lef
        self.setting = setting
        self.used_spares = used_spares
        self.faults = []
        self.figures = []
        self.boxes = {}

    def fault(self, text):
        self.faults.append(text)

    def box(self, name):
        if name not in self.boxes:
            self.boxes[name] = box_of(self.design.components[name], self.lef)
        return self.boxes[name]

    def outline(self):
        x0, y0, x1, y1 = self.design.die
        width, height = x1 - x0, y1 - y0
        for value, target, label in ((width, DIE[0], "wide"), (height, DIE[1], "high")):
            if abs(value - target) > DIE_REACH * target:
                self.fault(f"outline: die is {value:.2f} um {label}, the floorplan gives about {target:.0f}")
        if not ASPECT[0] <= width / height <= ASPECT[1]:
            self.fault(f"outline: aspect ratio {width / height:.3f}, outside {ASPECT[0]} to {ASPECT[1]}")
        planned = dict(zip(self.setting["bands"][0::2], map(float, self.setting["bands"][1::2])))
        for (label, target), (name, value) in zip(BANDS, planned.items()):
            if abs(value - target) > 1e-6:
                self.fault(f"settings: band {name} is {value} um, the floorplan gives {target}")
        if len(planned) != len(BANDS):
            self.fault(f"settings: {len(planned)} bands, the floorplan has {len(BANDS)}")
        self.figures.append(f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")

    def macros(self):
        design, lef = self.design, self.lef
        engines = {}
        for name, (side, half) in ENGINES.items():
            found = find(design, name, "lbist_engine")
            if found is None:
                self.fault(f"macros: no single lbist_engine instance {name}")
                continue
            engines[name] = found
            component = design.components[found]
            orient = "N" if side == "north" else "FS"
            if component["orient"] != orient:
                self.fault(f"macros: {name} stands in {component['orient']}, the floorplan gives {orient}")
        if len(engines) < 4:
            return None
        boxes = {name: self.box(inst) for name, inst in engines.items()}
        centre = (design.die[0] + design.die[2]) / 2
        for name, (side, half) in ENGINES.items():
            box = boxes[name]
            if (half == "west") != ((box[0] + box[2]) / 2 < centre):
                self.fault(f"macros: {name} is not in the {half} half")
        for west, east in (("u_engine0", "u_engine1"), ("u_engine2", "u_engine3")):
            gap = boxes[east][0] - boxes[west][2]
            if not ENGINE_GAP[0] <= gap <= ENGINE_GAP[1]:
                self.fault(f"macros: {west} and {east} stand {gap:.2f} um apart, not {ENGINE_GAP[0]} to {ENGINE_GAP[1]}")
            if abs(boxes[west][1] - boxes[east][1]) > 0.01:
                self.fault(f"macros: {west} and {east} are not level")
        if boxes["u_engine0"][1] < boxes["u_engine2"][3]:
            self.fault("macros: the north engines are not north of the south engines")

        rows = {}
        for row, (names, side) in ROWS.items():
            members = []
            for name in names:
                master = TABLE_SRAM if name in ("u_schedule_ram", "u_result_ram") else RECORD_SRAM
                found = find(design, name, master)
                if found is None:
                    self.fault(f"macros: no single {master} instance {name}")
                    continue
                members.append((name, found))
                face = facing(design.components[found], lef)
                if face != side:
                    self.fault(f"macros: {name} in {row} faces {face}, the floorplan gives {side}")
            xs = [self.box(inst)[0] for _, inst in members]
            if xs != sorted(xs):
                self.fault(f"macros: {row} is not ordered {', '.join(names)} from west to east")
            level = [self.box(inst)[3] if side == "north" else self.box(inst)[1] for _, inst in members]
            if level and max(level) - min(level) > 0.01:
                self.fault(f"macros: the pin edges of {row} are not level")
            if members:
                span = max(self.box(inst)[2] for _, inst in members) - min(xs)
                if abs(span - SRAM_SPAN) > SPAN_REACH:
                    self.fault(f"macros: {row} spans {span:.2f} um, the floorplan gives {SRAM_SPAN}")
                if min(xs) - design.die[0] < WEST_FREE:
                    self.fault(f"macros: {row} leaves {min(xs) - design.die[0]:.1f} um at the west end, under {WEST_FREE}")
            rows[row] = members
        north = rows.get("row N", [])
        if len(north) == 3:
            gap = self.box(north[2][1])[0] - self.box(north[1][1])[2]
            if abs(gap - SRAM_GAP) > 1.0:
                self.fault(f"macros: row N's centre and east SRAMs stand {gap:.2f} um apart, the floorplan gives {SRAM_GAP}")
        if any(len(members) != len(ROWS[row][0]) for row, members in rows.items()):
            return None

        # bands from the blocks' edges
        y0, y1 = design.die[1], design.die[3]
        south_engine = boxes["u_engine2"]
        north_engine = boxes["u_engine0"]
        row_s = min(self.box(inst)[1] for _, inst in rows["row S"])
        row_s_top = max(self.box(inst)[3] for _, inst in rows["row S"])
        row_m = max(self.box(inst)[3] for _, inst in rows["row M"])
        row_m_bottom = min(self.box(inst)[1] for _, inst in rows["row M"])
        row_n = max(self.box(inst)[3] for _, inst in rows["row N"])
        row_n_bottom = min(self.box(inst)[1] for _, inst in rows["row N"])
        if row_m_bottom < row_s_top:
            self.fault("macros: rows S and M overlap")
        measured = [south_engine[1] - y0, south_engine[3] - south_engine[1], row_s - south_engine[3],
                    None, None, row_n_bottom - row_m, None, north_engine[1] - row_n,
                    north_engine[3] - north_engine[1], y1 - north_engine[3]]
        stack = row_m - row_s
        planned_stack = dict(BANDS)["row S"] + dict(BANDS)["row M"]
        if abs(stack - planned_stack) > BAND_REACH:
            self.fault(f"bands: rows S and M span {stack:.2f} um, the floorplan gives {planned_stack:.0f}")
        if row_n - row_n_bottom > 192.0:
            self.fault("bands: row N is over 192 um high")
        shown = []
        for (label, target), value in zip(BANDS, measured):
            if value is None:
                continue
            reach = STRIP_REACH if "strip" in label else BAND_REACH
            if "channel" in label and label.startswith("central"):
                value -= 192.0 - (row_n - row_n_bottom)
            if abs(value - target) > reach:
                self.fault(f"bands: {label} is {value:.2f} um, the floorplan gives {target:.0f}")
            shown.append(f"{label} {value:.1f}")
        self.figures.append("bands: " + ", ".join(shown))
        return {"south_strip": south_engine[1], "north_strip": north_engine[3], "engines": boxes}

    def monitor(self):
        design = self.design
        found = find(design, "u_monitor", "vt_monitor")
        if found is None:
            self.fault("monitor: no single vt_monitor instance u_monitor")
            return None
        box = self.box(found)
        centre = (design.die[0] + design.die[2]) / 2
        if abs((box[0] + box[2]) / 2 - centre) > MONITOR_REACH:
            self.fault(f"monitor: its centre is {(box[0] + box[2]) / 2 - centre:+.2f} um from the die's")
        if box[1] - design.die[1] > 5.0:
            self.fault(f"monitor: it stands {box[1] - design.die[1]:.2f} um from the south edge")
        keepout = (box[0] - MONITOR_KEEPOUT, box[1], box[2] + MONITOR_KEEPOUT, box[3] + MONITOR_KEEPOUT)
        if not covers(design.blockages["placement"], keepout, 0.999):
            self.fault(f"monitor: no placement blockage covers {MONITOR_KEEPOUT} um around it")
        if float(self.setting.get("monitor_keepout", "0")) < MONITOR_KEEPOUT:
            self.fault(f"settings: monitor_keepout is {self.setting.get('monitor_keepout')}, under {MONITOR_KEEPOUT}")
        for layer in SIGNAL_LAYERS:
            if not covers(design.blockages["routing"].get(layer, []), box):
                self.fault(f"monitor: no routing blockage on {layer} covers it")
        inside = [name for name, comp in design.components.items()
                  if comp["master"] in self.lef.sizes and name != found
                  and not comp["master"].startswith(PHYSICAL) and overlap(self.box(name), keepout)]
        if inside:
            self.fault(f"monitor: {len(inside)} cells lie in its keep-out, such as {inside[0]}")
        for net, pieces in design.segments.items():
            for layer, x0, y0, x1, y1 in pieces:
                piece = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if layer in SIGNAL_LAYERS and piece[0] < box[2] and box[0] < piece[2] and piece[1] < box[3] - 1.5 and box[1] < piece[3]:
                    self.fault(f"monitor: net {net} runs over it on {layer}")
                    break
        vdda = design.pins.get("VDDA")
        if not vdda or vdda["layer"] != "TopMetal2" or vdda["at"] is None:
            self.fault("monitor: VDDA has no TopMetal2 pin")
        elif abs(vdda["at"][1] - design.die[1]) > 5.0 or not box[0] <= vdda["at"][0] <= box[2]:
            self.fault("monitor: the VDDA pin is not on the south edge below the monitor")
        if not any(shape[0] == "TopMetal2" for shape in design.special.get("VDDA", [])):
            self.fault("monitor: VDDA has no TopMetal2 wire")
        return box

    def pins(self, monitor):
        design = self.design
        x0, y0, x1, y1 = design.die
        centre = (x0 + x1) / 2
        signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in signal.items():
            if pin["at"] is None:
                self.fault(f"pins: {name} is not placed")
            elif pin["layer"] not in SIGNAL_LAYERS:
                self.fault(f"pins: {name} lies on {pin['layer']}")
        placed = {name: pin for name, pin in signal.items() if pin["at"] is not None}
        domain_pins = set()
        for domain, (side, half) in DOMAIN_EDGES.items():
            order = []
            for i in range(512):
                order += [f"dom{domain}_chan_out[{i}]", f"dom{domain}_chan_in[{i}]"]
            order += [f"dom{domain}_scan_en", f"dom{domain}_capture_req", f"dom{domain}_capture_ack"]
            domain_pins.update(order)
            missing = [name for name in order if name not in placed]
            if missing:
                self.fault(f"pins: {len(missing)} pins of domain {domain} are missing, such as {missing[0]}")
            order = [name for name in order if name in placed]
            if not order:
                continue
            edge_y = y1 if side == "north" else y0
            off = [name for name in order if abs(placed[name]["at"][1] - edge_y) > 2.0]
            if off:
                self.fault(f"pins: {off[0]} of domain {domain} is not on the {side} edge")
            xs = [placed[name]["at"][0] for name in order]
            wrong = next((name for name, a, b in zip(order[1:], xs, xs[1:]) if b <= a), None)
            if wrong:
                self.fault(f"pins: domain {domain} is out of channel order at {wrong}")
            if half == "west" and max(xs) >= centre or half == "east" and min(xs) <= centre:
                self.fault(f"pins: domain {domain} leaves the {half} half of the {side} edge")
            if side == "south" and monitor is not None:
                keep_x0, keep_x1 = monitor[0] - MONITOR_KEEPOUT, monitor[2] + MONITOR_KEEPOUT
                inside = [name for name, x in zip(order, xs) if keep_x0 <= x <= keep_x1]
                if inside:
                    self.fault(f"pins: {inside[0]} stands within the monitor's keep-out")
            self.figures.append(f"domain {domain}: {side} edge from {min(xs):.1f} to {max(xs):.1f} um, "
                                f"pitch {(max(xs) - min(xs)) / max(len(xs) - 1, 1):.3f} um")
        west = ["clk", "rst_n", "cfg_valid", "cfg_last", "cfg_ready", "rsp_valid", "rsp_last", "rsp_ready", "dft_scan_en"]
        for bus, width in (("cfg_data", 32), ("rsp_data", 32), ("dft_scan_in", 16), ("dft_scan_out", 16)):
            west += [f"{bus}[{i}]" for i in range(width)]
        missing = [name for name in west if name not in placed]
        if missing:
            self.fault(f"pins: {len(missing)} pins of the west edge are missing, such as {missing[0]}")
        for name, pin in placed.items():
            if name in domain_pins:
                continue
            if abs(pin["at"][0] - x0) > 2.0:
                self.fault(f"pins: {name} is not on the west edge")
        clock = placed.get("clk")
        if clock is None or abs(clock["at"][1] - (y0 + y1) / 2) > CLOCK_REACH:
            self.fault("pins: clk is not at mid-height on the west edge")

    def strips(self, bands, monitor):
        if bands is None:
            return
        design, lef = self.design, self.lef
        core_x0 = min(row[0] for row in design.rows)
        core_x1 = max(row[0] + row[2] for row in design.rows)
        height = ROW_HEIGHT
        core_y0 = min(row[1] for row in design.rows)
        core_y1 = max(row[1] for row in design.rows) + height
        strips = {"south": (core_x0, core_y0, core_x1, bands["south_strip"]),
                  "north": (core_x0, bands["north_strip"], core_x1, core_y1)}
        used = {"south": 0.0, "north": 0.0}
        for name, comp in design.components.items():
            master = comp["master"]
            if master.startswith(PHYSICAL) or master not in lef.sizes or master in ("lbist_engine", "vt_monitor"):
                continue
            box = self.box(name)
            for strip, area in strips.items():
                if overlap(box, area):
                    used[strip] += lef.area(master)
        for strip, area in strips.items():
            free = (area[2] - area[0]) * (area[3] - area[1])
            if strip == "south" and monitor is not None:
                free -= (monitor[2] - monitor[0] + 2 * MONITOR_KEEPOUT) * (monitor[3] + MONITOR_KEEPOUT - area[1])
            share = used[strip] / free
            self.figures.append(f"{strip} strip: {used[strip]:.0f} um2 of cells in {free:.0f} um2, utilization {share:.1%}")
            if share > STRIP_UTILIZATION:
                self.fault(f"strips: the {strip} strip is {share:.1%} full, over {STRIP_UTILIZATION:.0%}")

        # every flop at a domain port sits in its domain's strip, in the engine's half
        port_net = {pin: net for net, connections in design.nets.items() for inst, pin in connections if inst == "PIN"}
        centre = (design.die[0] + design.die[2]) / 2
        stations = 0
        for domain, (side, half) in DOMAIN_EDGES.items():
            area = strips[side]
            unregistered = []
            outside = []
            for name, pin in design.pins.items():
                if not name.startswith(f"dom{domain}_"):
                    continue
                if pin["direction"] == "OUTPUT":
                    registers = [source(design, port_net.get(name))]
                else:
                    registers = [inst for inst, _ in reach(design, port_net.get(name), ("D",)) if inst != "PIN"]
                if not registers or any(inst is None or not design.components[inst]["master"].startswith(SCAN_FLOPS + PLAIN_FLOPS)
                                        for inst in registers):
                    unregistered.append(name)
                    continue
                for inst in registers:
                    box = self.box(inst)
                    stations += 1
                    if not overlap(box, area) or (half == "west") != ((box[0] + box[2]) / 2 < centre):
                        outside.append(inst)
            if unregistered:
                self.fault(f"strips: {len(unregistered)} ports of domain {domain} meet no register, such as {unregistered[0]}")
            if outside:
                self.fault(f"strips: {len(outside)} registers of domain {domain} lie outside the {side} strip's {half} half, such as {outside[0]}")
        self.figures.append(f"{stations} port registers of the domains checked")

    def capture(self):
        design, lef = self.design, self.lef
        worst = 0.0
        for name, comp in design.components.items():
            if comp["master"] not in (RECORD_SRAM, TABLE_SRAM):
                continue
            pins = lef.pins.get(comp["master"], {})
            outputs = {pin: at for pin, at in pins.items() if pin.startswith("A_DOUT")}
            unreached = []
            for pin, at in outputs.items():
                px, py = place_point(comp, lef, *at)
                flops = [inst for inst, inst_pin in reach(design, design.pin_net.get((name, pin)), ("D",), gates=1) if inst != "PIN"]
                if not flops:
                    unreached.append(pin)
                    continue
                box = self.box(flops[0])
                distance = abs((box[0] + box[2]) / 2 - px) + abs((box[1] + box[3]) / 2 - py)
                worst = max(worst, distance)
                if distance > CAPTURE_REACH:
                    self.fault(f"capture: {flops[0]} lies {distance:.1f} um from {name}/{pin}")
            if unreached:
                self.fault(f"capture: {len(unreached)} data pins of {name} reach no register, such as {unreached[0]}")
        self.figures.append(f"SRAM capture registers at most {worst:.1f} um from their pins")

    def layers(self):
        low, _, high = self.setting.get("signal_layers", "-").partition("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            self.fault(f"routing: the flow routes signals on {low} to {high}, the floorplan allows Metal1 to TopMetal1")
        for net, pieces in self.design.segments.items():
            above = {layer for layer, *_ in pieces} - set(SIGNAL_LAYERS)
            if above:
                self.fault(f"routing: net {net} uses {sorted(above)[0]}")
                break
        wide, space, run = WIDE_TOP_METAL2
        lines = []
        for net, shapes in self.design.special.items():
            for layer, width, x0, y0, x1, y1 in shapes:
                if layer != "TopMetal2":
                    continue
                half = width / 2
                if y0 == y1:
                    lines.append((width, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                else:
                    lines.append((width, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        for index, first in enumerate(lines):
            for second in lines[index + 1:]:
                if max(first[0], second[0]) <= wide:
                    continue
                across = max(first[1], second[1]) - min(first[3], second[3])
                upward = max(first[2], second[2]) - min(first[4], second[4])
                parallel = max(-across, -upward)
                gap = max(across, upward)
                if 0 < gap < space and parallel > run:
                    self.fault(f"power: TopMetal2 lines {gap:.2f} um apart beside a line over {wide} um wide")
                    return

    def chains(self):
        design = self.design
        scan = {name for name, comp in design.components.items() if comp["master"].startswith(SCAN_FLOPS)}
        spares = {name for name in scan if SPARE_FLOP.fullmatch(name)}
        if self.used_spares:
            used = sorted(name for name in spares if self.in_use(name))
            spares -= set(used)
            self.figures.append(f"spares in use as chain flops: {', '.join(used) or 'none'}")
        scan -= spares
        plain = [name for name, comp in design.components.items() if comp["master"].startswith(PLAIN_FLOPS)]
        if len(plain) != DIVIDER_FLOPS:
            self.fault(f"scan: {len(plain)} flops are no scan flops, where only the {DIVIDER_FLOPS} divider flops may be")
        port_net = {pin: net for net, connections in design.nets.items() for inst, pin in connections if inst == "PIN"}
        first_stages = [re.compile(fnmatch_regex(pattern)) for pattern in self.setting.get("scan_sync_first", "").split()]
        chained = set()
        lengths = []
        for chain in range(CHAINS):
            domain, engine_chain = divmod(chain, 4)
            engine = find(design, f"u_engine{domain}", "lbist_engine")
            net = port_net.get(f"dft_scan_in[{chain}]")
            length = 0
            last = None
            while net is not None:
                reached = [(inst, pin) for inst, pin in reach(design, net, ("SCD", "dft_scan_in"), macros=True) if inst != "PIN"]
                if len(reached) != 1:
                    self.fault(f"scan: chain {chain} forks or breaks after {last or 'its input'}")
                    net = None
                    break
                inst, pin = reached[0]
                if pin.startswith("dft_scan_in"):
                    if inst != engine or pin != f"dft_scan_in[{engine_chain}]":
                        self.fault(f"scan: chain {chain} enters {inst}/{pin}, not u_engine{domain}/dft_scan_in[{engine_chain}]")
                    if last and any(pattern.fullmatch(last) for pattern in first_stages):
                        self.fault(f"scan: chain {chain} leaves the top on the synchronizer stage {last}")
                    break
                if inst in spares:
                    self.fault(f"scan: spare flop {inst} is on chain {chain}")
                if inst in chained:
                    self.fault(f"scan: chain {chain} loops back to {inst}")
                    net = None
                    break
                if last and any(pattern.fullmatch(last) for pattern in first_stages) \
                        and design.pin_net.get((inst, "D")) != design.pin_net.get((last, "Q")):
                    self.fault(f"scan: chain {chain} follows the synchronizer stage {last} with {inst}, not its second stage")
                chained.add(inst)
                last = inst
                length += 1
                net = design.pin_net.get((inst, "Q"))
            lengths.append(length)
            if net is None or engine is None:
                continue
            out_net = design.pin_net.get((engine, f"dft_scan_out[{engine_chain}]"))
            ends = [pin for inst, pin in reach(design, out_net, ()) if inst == "PIN"]
            if ends != [f"dft_scan_out[{chain}]"]:
                self.fault(f"scan: u_engine{domain}/dft_scan_out[{engine_chain}] reaches {ends or 'no port'}, not dft_scan_out[{chain}]")
        missing = scan - chained
        if missing:
            self.fault(f"scan: {len(missing)} scan flops are on no chain, such as {', '.join(sorted(missing)[:3])}")
        enable = port_net.get("dft_scan_en")
        if enable is None:
            self.fault("scan: dft_scan_en drives nothing")
        else:
            for inst, pin in reach(design, enable, None, macros=True):
                if inst == "PIN":
                    continue
                master = design.components.get(inst, {}).get("master", "")
                if not (pin == "SCE" and master.startswith(SCAN_FLOPS + CLOCK_GATES) or master == "lbist_engine" and pin == "dft_scan_en"
                        or self.feeds_only_divider(inst)):
                    self.fault(f"scan: dft_scan_en reaches {inst}/{pin}, not only scan and test enables")
                    break
        if lengths:
            self.figures.append(f"chains: {min(lengths)} to {max(lengths)} top flops before each engine chain")
        self.spares(spares)

    def feeds_only_divider(self, inst):
        """The monitor divider's clear, which runs free in shift, is the one logic that the scan enable may load: a gate
        whose every register load, through any logic, is a plain divider flop."""
        design = self.design
        master = design.components.get(inst, {}).get("master", "")
        if master in MACROS or master.startswith(SCAN_FLOPS + PLAIN_FLOPS + CLOCK_GATES):
            return False
        todo = [design.pin_net.get((inst, output)) for output in design.lef.outputs.get(master, ())]
        seen = set()
        registers = 0
        while todo:
            net = todo.pop()
            if net is None:
                return False
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.nets.get(net, []):
                load_master = design.components.get(load, {}).get("master", "")
                if load == "PIN" or load_master in MACROS or load_master.startswith(SCAN_FLOPS + CLOCK_GATES):
                    return False
                if pin in design.lef.outputs.get(load_master, ()) or load_master.startswith(PHYSICAL):
                    continue
                if load_master.startswith(PLAIN_FLOPS):
                    registers += 1
                    continue
                todo.extend(design.pin_net.get((load, output)) for output in design.lef.outputs.get(load_master, ()))
        return registers > 0

    def on_clock(self, net, port="clk"):
        """Whether a net carries the clock port behind at least one buffer and an even number of inverters, as a leaf
        of the tree does. A spare flop in an empty margin keeps its clock pin on such a leaf."""
        design, lef = self.design, self.lef
        inversions = 0
        for depth in range(64):
            if net is None:
                return False
            connections = design.nets.get(net, [])
            if ("PIN", port) in connections:
                return depth > 0 and inversions % 2 == 0
            drivers = [inst for inst, pin in connections if inst != "PIN"
                       and pin in lef.outputs.get(design.components.get(inst, {}).get("master", ""), ())]
            if len(drivers) != 1:
                return False
            master = design.components[drivers[0]]["master"]
            if re.fullmatch(r"sg13g2_inv_\d+", master):
                inversions += 1
            elif not re.fullmatch(r"sg13g2_buf_\d+", master):
                return False
            net = design.pin_net.get((drivers[0], "A"))
        return False

    def in_use(self, name):
        """A spare flop that a change has taken into use: an input off its group's tie nets, or an output on a net."""
        design = self.design
        group = SPARE_FLOP.fullmatch(name).group(1)
        for pin, (kind, _, _, _) in SPARE_TIES.items():
            if pin == "CLK" and self.on_clock(design.pin_net.get((name, pin))):
                continue
            if not re.fullmatch(rf"spare_g{group}_{kind}_\d+", design.pin_net.get((name, pin)) or ""):
                return True
        master = design.components[name]["master"]
        return any(len(design.nets.get(design.pin_net.get((name, pin)), [])) > 1
                   for pin in self.lef.outputs.get(master, ()))

    def spares(self, spares):
        """Spare flops: each input on a tie net of the flop's own group, driven by that group's tie cell alone, and
        every output open."""
        design, lef = self.design, self.lef
        for name in sorted(spares):
            group = SPARE_FLOP.fullmatch(name).group(1)
            master = design.components[name]["master"]
            for pin, (kind, role, tie_master, tie_pin) in SPARE_TIES.items():
                net = design.pin_net.get((name, pin))
                if pin == "CLK" and self.on_clock(net):
                    continue
                found = re.fullmatch(rf"spare_g{group}_{kind}_(\d+)", net or "")
                tie = f"spare_g{group}_{role}_{found.group(1)}" if found else None
                drivers = [(inst, inst_pin) for inst, inst_pin in design.nets.get(net, []) if inst == "PIN"
                           or inst_pin in lef.outputs.get(design.components.get(inst, {}).get("master", ""), ())]
                tied = drivers == [(tie, tie_pin)] and design.components.get(tie, {}).get("master") == tie_master
                if not found or not tied:
                    source = ", ".join(f"{inst}/{inst_pin}" for inst, inst_pin in drivers) or "no driver"
                    self.fault(f"spares: {name}/{pin} is on {net or 'no net'} from {source}, "
                               f"not on a {kind} tie of group g{group}")
            for pin in sorted(lef.outputs.get(master, ())):
                net = design.pin_net.get((name, pin))
                if net is not None and len(design.nets[net]) > 1:
                    self.fault(f"spares: {name}/{pin} drives {net}, where it must be open")
        self.figures.append(f"{len(spares)} spare flops checked")


def fnmatch_regex(pattern):
    out = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            out += re.escape(pattern[index + 1])
            index += 2
            continue
        out += ".*" if char == "*" else "." if char == "?" else re.escape(char)
        index += 1
    return out


def source(design, net):
    """The instance that drives a net, back through buffers."""
    for _ in range(32):
        drivers = [(inst, pin) for inst, pin in design.nets.get(net, [])
                   if inst != "PIN" and pin in design.lef.outputs.get(design.components.get(inst, {}).get("master", ""), ())]
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        if design.components[inst]["master"].startswith(BUFFERS):
            net = design.pin_net.get((inst, "A"))
            continue
        return inst
    return None


def matches(pin, names):
    return any(pin == name or pin.startswith(name + "[") for name in names)


def reach(design, net, pins, gates=0, macros=False):
    """Loads of a net through buffers and up to `gates` other gates: (instance, pin) for pins named in `pins`, or
    every load for None; ports as ("PIN", name)."""
    found = []
    todo = [(net, gates)]
    seen = set()
    while todo:
        current, left = todo.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN":
                found.append((inst, pin))
                continue
            master = design.components.get(inst, {}).get("master", "")
            if pin in design.lef.outputs.get(master, ()):
                continue
            if master.startswith(PHYSICAL):
                continue
            if master.startswith(BUFFERS) and pin == "A":
                output = next(out for prefix, out in BUFFER_OUTPUTS.items() if master.startswith(prefix))
                todo.append((design.pin_net.get((inst, output)), left))
            elif pins is None or matches(pin, pins):
                if macros or master not in MACROS:
                    found.append((inst, pin))
            elif left > 0 and master not in MACROS and not master.startswith(SCAN_FLOPS + PLAIN_FLOPS):
                for output in design.lef.outputs.get(master, ()):
                    todo.append((design.pin_net.get((inst, output)), left - 1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and block LEFs, one for each --lef")
    parser.add_argument("--settings", required=True, help="folder of the top's setup.tcl")
    parser.add_argument("--used-spares", action="store_true",
                        help="spare flops that a change took into use count as chain flops")
    args = parser.parse_args()

    design = Def(args.def_file)
    lef = Lef(args.lef)
    missing = sorted({comp["master"] for comp in design.components.values()} - set(lef.sizes))
    if missing:
        raise SystemExit(f"check_floorplan_top: no LEF gives the size of {', '.join(missing[:5])}")
    design.lef = lef
    design.pin_net = {(inst, pin): net for net, connections in design.nets.items() for inst, pin in connections}
    check = Checker(design, lef, settings(args.settings), args.used_spares)
    check.outline()
    bands = check.macros()
    monitor = check.monitor()
    check.pins(monitor)
    check.strips(bands, monitor)
    check.capture()
    check.layers()
    check.chains()
    if design.unplaced:
        check.fault(f"placement: {len(design.unplaced)} cells are not placed, such as {design.unplaced[0]}")

    for figure in check.figures:
        print(figure)
    for fault in check.faults:
        print(f"FAIL {fault}")
    print("floorplan check: " + ("FAIL" if check.faults else "PASS"))
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
