#!/usr/bin/env python3
"""Holds a placed engine DEF and the engine's flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

DIE_HEIGHT = 485.0
UTILIZATION = 0.62
PLACED_UTILIZATION = (0.60, 0.75)
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4"]
CHAINS = 4
CENTRE_REACH = 10.0
STRAP_WIDTH = 2.0
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
ANTENNAS = ("sg13g2_antennanp",)
PLAIN_FLOPS = ("sg13g2_dfrbp",)
SCAN_FLOPS = ("sg13g2_sdfrbp",)
SPARE_FLOP = re.compile(r"spare_g(\d+)_sdfrbpq_\d+")
# spare flop pins and the tie that each must sit on: (net kind, tie cell kind, tie master, tie pin)
SPARE_TIES = {"CLK": ("low", "tielow", "sg13g2_tielo", "L_LO"), "D": ("low", "tielow", "sg13g2_tielo", "L_LO"),
              "SCD": ("low", "tielow", "sg13g2_tielo", "L_LO"), "SCE": ("low", "tielow", "sg13g2_tielo", "L_LO"),
              "RESET_B": ("high", "tiehigh", "sg13g2_tiehi", "L_HI")}
BUFFERS = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y"}
CLOCK_GATES = ("sg13g2_slgcp",)


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((float(x) / self.units, float(y) / self.units, int(count) * float(step) / self.units))
        self.components = {}
        for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                             section(text, "COMPONENTS"), re.M):
            self.components[unescape(name)] = (master, float(x) / self.units, float(y) / self.units)
        unplaced = re.findall(r"^\s*- (\S+) \S+ ;", section(text, "COMPONENTS"), re.M)
        self.unplaced = [unescape(name) for name in unplaced]
        self.pins = {}
        for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = block.split()[0]
            use = re.search(r"\+ USE (\w+)", block)
            layers = re.findall(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            where = (float(place.group(1)) / self.units, float(place.group(2)) / self.units) if place else None
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "at": where}
        self.nets = {}
        self.wiring = {}
        for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
            name = block.split()[0]
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])]
            self.wiring[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", block))
        self.special = {}
        for block in re.split(r"\n\s*- ", section(text, "SPECIALNETS"))[1:]:
            name = block.split()[0]
            shapes = []
            for layer, width, kind, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) ((?:\( [-\d*]+ [-\d*]+ (?:[-\d*]+ )?\) ?)+)", block):
                if kind == "DRCFILL":
                    continue
                coords = re.findall(r"\( (\S+) (\S+)", points)
                if len(coords) == 2:
                    (x0, y0), (x1, y1) = coords
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    shapes.append((layer, float(width) / self.units, float(x0), float(y0), float(x1), float(y1)))
            self.special[name] = shapes


def unescape(name):
    return name.replace("\\", "")


def fnmatch_regex(pattern):
    """A flow pattern as a regular expression: * and ? as in Tcl, brackets and escaped characters literal."""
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


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {name} section")
    return match.group(1)


def macro_sizes(lef):
    sizes = {}
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(lef).read_text(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def macro_outputs(lef):
    outputs = {}
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(lef).read_text(), re.M | re.S):
        outputs[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S)
                         if re.search(r"DIRECTION OUTPUT", pin_body)}
    return outputs


def settings(folder):
    values = {}
    for line in (Path(folder) / "setup.tcl").read_text().splitlines():
        match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def check_outline(design, setting, faults):
    height = design.die[3] - design.die[1]
    if abs(height - DIE_HEIGHT) > 0.01:
        faults.append(f"outline: die is {height:.2f} um high, the floorplan gives {DIE_HEIGHT}")
    if abs(float(setting.get("utilization", "nan")) - UTILIZATION) > 0.005:
        faults.append(f"utilization: the flow starts at {setting.get('utilization')}, the floorplan at {UTILIZATION}")


def check_utilization(design, sizes, faults):
    core = sum(row[2] for row in design.rows) * row_height(design)
    cells = sum(sizes.get(master, 0.0) for master, _, _ in design.components.values() if not master.startswith(PHYSICAL))
    missing = sorted({master for master, _, _ in design.components.values() if master not in sizes})
    if missing:
        faults.append(f"utilization: no LEF size for {', '.join(missing[:5])}")
    share = cells / core if core else 0.0
    low, high = PLACED_UTILIZATION
    if not low <= share <= high:
        faults.append(f"utilization: cells fill {share:.1%} of the core, outside {low:.0%} to {high:.0%}")
    if design.unplaced:
        faults.append(f"placement: {len(design.unplaced)} cells are not placed, such as {design.unplaced[0]}")
    return share


def row_height(design):
    ys = sorted({row[1] for row in design.rows})
    return ys[1] - ys[0] if len(ys) > 1 else 0.0


def check_pins(design, faults):
    x0, y0, x1, y1 = design.die
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    channels = len([name for name in signal if name.startswith("chan_out[")])
    outer = []
    for i in range(channels):
        outer += [f"chan_out[{i}]", f"chan_in[{i}]"]
    outer += ["dom_scan_en", "dom_capture_req", "dom_capture_ack"]
    for name in outer:
        if name not in signal:
            faults.append(f"pins: {name} is missing")
    edge = {"north": [], "south": [], "other": []}
    for name, pin in signal.items():
        if pin["at"] is None:
            faults.append(f"pins: {name} is not placed")
            continue
        x, y = pin["at"]
        side = "north" if abs(y - y1) < 2.0 else "south" if abs(y - y0) < 2.0 else "other"
        edge[side].append((x, name))
        wrong = [layer for layer in pin["layers"] if layer not in PIN_LAYERS]
        if wrong:
            faults.append(f"pins: {name} lies on {wrong[0]}")
    north = [name for _, name in sorted(edge["north"])]
    if north != [name for name in outer if name in signal]:
        misplaced = next((a, b) for a, b in zip(north + [None] * len(outer), outer) if a != b)
        faults.append(f"pins: the outer edge holds {misplaced[0]} where channel order puts {misplaced[1]}")
    inner = set(signal) - set(outer)
    for _, name in edge["south"]:
        inner.discard(name)
    for name in sorted(inner):
        faults.append(f"pins: {name} is not on the inner edge")
    for _, name in edge["other"]:
        faults.append(f"pins: {name} is on neither the outer nor the inner edge")
    centre = (x0 + x1) / 2
    for name in ("clk", "rst_n"):
        if name in signal and signal[name]["at"] and abs(signal[name]["at"][0] - centre) > CENTRE_REACH:
            faults.append(f"pins: {name} is {signal[name]['at'][0] - centre:+.1f} um from the inner edge's centre")


def check_layers(design, setting, faults):
    low, high = setting.get("signal_layers", "-").split("-")
    if high not in SIGNAL_LAYERS or low not in SIGNAL_LAYERS:
        faults.append(f"routing: signals may use {low} to {high}, the floorplan allows Metal1 to Metal4")
    for net, layers in design.wiring.items():
        above = layers - set(SIGNAL_LAYERS) - {name for name in layers if name.startswith("Via") or name.startswith("via")}
        if above:
            faults.append(f"routing: net {net} uses {sorted(above)[0]}")
            break


def check_power(design, faults):
    for net in ("VDD", "VSS"):
        shapes = design.special.get(net)
        if not shapes:
            faults.append(f"power: {net} has no grid")
            continue
        layers = {shape[0] for shape in shapes}
        for layer in sorted(layers - {"Metal1", "Metal4", "Metal5"}):
            faults.append(f"power: {net} has wires on {layer}")
        for layer, width, x0, y0, x1, y1 in shapes:
            vertical = x0 == x1 and y0 != y1
            horizontal = y0 == y1 and x0 != x1
            if layer in ("Metal1", "Metal5") and vertical:
                faults.append(f"power: {net} runs upright on {layer}")
                break
            if layer == "Metal4" and (horizontal or width > STRAP_WIDTH):
                faults.append(f"power: {net} has a Metal4 wire that is no narrow upright strap")
                break
        for required in ("Metal1", "Metal4", "Metal5"):
            if required not in layers:
                faults.append(f"power: {net} has no wires on {required}")
        pin = design.pins.get(net)
        pin_layers = set(pin["layers"]) if pin else set()
        if pin_layers != {"Metal5"}:
            faults.append(f"power: {net} pins lie on {sorted(pin_layers) or 'no layer'}, not on Metal5 alone")


def loads(design, net):
    """Instance pins that a net reaches, through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = design.components.get(inst, ("",))[0]
            output = next((out for prefix, out in BUFFERS.items() if master.startswith(prefix)), None)
            if output and pin == "A":
                pending.append(output_net(design, inst, output))
            elif not (output and pin == output):
                found.append((inst, pin))
    return found


def output_net(design, inst, pin):
    return design.outputs.get((inst, pin))


def check_chains(design, setting, faults):
    design.outputs = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if pin in ("Q", "X", "Y"):
                design.outputs[(inst, pin)] = net
    scan = {name for name, (master, _, _) in design.components.items() if master.startswith(SCAN_FLOPS)}
    spares = {name for name in scan if SPARE_FLOP.fullmatch(name)}
    scan -= spares
    plain = [name for name, (master, _, _) in design.components.items() if master.startswith(PLAIN_FLOPS)]
    for name in plain[:1]:
        faults.append(f"scan: {len(plain)} flops are no scan flops, such as {name}")
    port_net = {pin: net for net, connections in design.nets.items() for inst, pin in connections if inst == "PIN"}
    first_stages = [re.compile(fnmatch_regex(pattern)) for pattern in setting.get("scan_sync_first", "").strip("{}").split()]
    lengths = []
    chained = set()
    for chain in range(CHAINS):
        start = port_net.get(f"dft_scan_in[{chain}]")
        if start is None:
            faults.append(f"scan: dft_scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        net = start
        length = 0
        last = None
        while True:
            reached = [(inst, pin) for inst, pin in loads(design, net) if pin == "SCD" or inst == "PIN"]
            ends = [pin for inst, pin in reached if inst == "PIN" and pin.startswith("dft_scan_out")]
            flops = [inst for inst, pin in reached if pin == "SCD"]
            if len(ends) + len(flops) != 1:
                faults.append(f"scan: chain {chain} forks or breaks after {last or 'its input'}")
                break
            if ends:
                if ends[0] != f"dft_scan_out[{chain}]":
                    faults.append(f"scan: chain {chain} ends at {ends[0]}")
                if last and any(pattern.fullmatch(last) for pattern in first_stages):
                    faults.append(f"scan: chain {chain} ends on the synchronizer stage {last}")
                break
            last = flops[0]
            if last in spares:
                faults.append(f"scan: spare flop {last} is on chain {chain}")
            if last in chained:
                faults.append(f"scan: chain {chain} loops back to {last}")
                break
            chained.add(last)
            length += 1
            net = output_net(design, last, "Q")
            if net is None:
                faults.append(f"scan: {last} drives nothing")
                break
        lengths.append(length)
    missing = scan - chained
    if missing:
        faults.append(f"scan: {len(missing)} scan flops are on no chain, such as {', '.join(sorted(missing)[:3])}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan: chains are not balanced, {lengths} flops")
    enable = port_net.get("dft_scan_en")
    if enable is None:
        faults.append("scan: dft_scan_en drives nothing")
    else:
        for inst, pin in loads(design, enable):
            if inst == "PIN" and pin == "dft_scan_en":
                continue
            master = design.components.get(inst, ("",))[0]
            if master.startswith(ANTENNAS) and pin == "A":
                continue
            if not ((master.startswith(SCAN_FLOPS) and pin == "SCE") or (master.startswith(CLOCK_GATES) and pin == "SCE")):
                faults.append(f"scan: dft_scan_en reaches {inst}/{pin}, not only scan and test enables")
                break
    return lengths, spares


def check_spares(design, spares, outputs, faults):
    """Spare flops: each input on a tie net of the flop's own group, driven by that group's tie cell alone, and every
    output open."""
    pin_net = {(inst, pin): net for net, connections in design.nets.items() for inst, pin in connections}
    for name in sorted(spares):
        group = SPARE_FLOP.fullmatch(name).group(1)
        master = design.components[name][0]
        for pin, (kind, role, tie_master, tie_pin) in SPARE_TIES.items():
            net = pin_net.get((name, pin))
            found = re.fullmatch(rf"spare_g{group}_{kind}_(\d+)", net or "")
            tie = f"spare_g{group}_{role}_{found.group(1)}" if found else None
            drivers = [(inst, inst_pin) for inst, inst_pin in design.nets.get(net, [])
                       if inst == "PIN" or inst_pin in outputs.get(design.components.get(inst, ("",))[0], ())]
            tied = drivers == [(tie, tie_pin)] and design.components.get(tie, ("",))[0] == tie_master
            if not found or not tied:
                source = ", ".join(f"{inst}/{inst_pin}" for inst, inst_pin in drivers) or "no driver"
                faults.append(f"spares: {name}/{pin} is on {net or 'no net'} from {source}, "
                              f"not on a {kind} tie of group g{group}")
        for pin in sorted(outputs.get(master, ())):
            net = pin_net.get((name, pin))
            if net is not None and len(design.nets[net]) > 1:
                faults.append(f"spares: {name}/{pin} drives {net}, where it must be open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the kit's cell LEF")
    parser.add_argument("--settings", required=True, help="folder of the engine's setup.tcl")
    args = parser.parse_args()

    design = Def(args.def_file)
    setting = settings(args.settings)
    faults = []
    check_outline(design, setting, faults)
    share = check_utilization(design, macro_sizes(args.lef), faults)
    check_pins(design, faults)
    check_layers(design, setting, faults)
    check_power(design, faults)
    lengths, spares = check_chains(design, setting, faults)
    check_spares(design, spares, macro_outputs(args.lef), faults)

    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    print(f"outline {width:.2f} x {height:.2f} um, cells {share:.1%} of the core, chains {lengths}, "
          f"{len(spares)} spare flops")
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
