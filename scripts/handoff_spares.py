#!/usr/bin/env python3
"""Writes a level's spare list for its hand-off from the final DEF: every spare cell with its group, placement and
whether a change has taken it into use.

A spare is used when an input has left its group's tie nets or an output drives a net. A tie cell is used when its net
reaches a pin outside its own group."""

import argparse
import collections
import re
import sys
from pathlib import Path

SPARE = re.compile(r"spare_(g\d{3})_[a-z0-9]+_\d+")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TIE = re.compile(r"spare_g\d{3}_tie")


def read_pins(paths):
    """Signal pins of each cell of the LEFs, as (inputs, outputs)."""
    cells = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            inputs, outputs = set(), set()
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
                use = re.search(r"USE\s+(\S+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise ValueError(f"{path}: pin {pin_name} of {name} has no direction")
                (inputs if direction.group(1) == "INPUT" else outputs).add(pin_name)
            cells[name] = (inputs, outputs)
    return cells


def statements(lines):
    """Yields each statement of the COMPONENTS section with the number of its first line."""
    text = []
    first = None
    for number, line in lines:
        if first is None:
            first = number
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield first, " ".join(text)
            text = []
            first = None
    if text:
        yield first, " ".join(text)


def section(lines, name):
    """The lines of a DEF section with their numbers, or None where the DEF has no such section."""
    start = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == [name]:
            start = number
        elif words[:2] == ["END", name] and start is not None:
            return [(index, lines[index - 1]) for index in range(start + 1, number)]
    return None


def connections(section_lines):
    """Net of each instance pin, from the connections that open each net's statement."""
    nets = {}
    for _, statement in statements(section_lines):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split(" + ", 1)[0]
        for instance, pin in CONNECTION.findall(head):
            if instance != "PIN":
                nets[(instance, pin)] = words[1]
    return nets


def usage(spares, pins, nets):
    """Marks each spare used or free, with the faults that leave its state unknown."""
    members = {}
    for spare in spares:
        members.setdefault(spare["group"], set()).add(spare["name"])
    pins_of_net = {}
    for (instance, pin), net in nets.items():
        pins_of_net.setdefault(net, set()).add(instance)
    ties = {}
    for spare in spares:
        if TIE.match(spare["name"]):
            for pin in pins[spare["cell"]][1]:
                if (spare["name"], pin) in nets:
                    ties.setdefault(spare["group"], set()).add(nets[(spare["name"], pin)])
    faults = []
    for spare in spares:
        inputs, outputs = pins[spare["cell"]]
        group_ties = ties.get(spare["group"], set())
        reasons = []
        for pin in sorted(inputs):
            net = nets.get((spare["name"], pin))
            if net is None:
                faults.append(f"input {pin} of spare {spare['name']} is on no net")
            elif net not in group_ties:
                reasons.append(f"{pin} on {net}")
        for pin in sorted(outputs):
            net = nets.get((spare["name"], pin))
            if net is None:
                continue
            if TIE.match(spare["name"]):
                outside = sorted(pins_of_net[net] - members[spare["group"]])
                if outside:
                    reasons.append(f"{pin} on {net} to {len(outside)} cells outside the group")
            else:
                reasons.append(f"{pin} on {net}")
        spare["used"] = "; ".join(reasons)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="LEF of the spare cells' library")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        lines = args.def_file.read_text().splitlines()
        pins = read_pins(args.lef)
    except (OSError, ValueError) as error:
        print(f"handoff_spares: FAIL cannot read {error}")
        return 1

    units = None
    design = None
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
            units = int(words[3])
        elif words[:1] == ["DESIGN"] and len(words) >= 2:
            design = words[1]
        elif words[:1] == ["COMPONENTS"]:
            break
    components = section(lines, "COMPONENTS")
    net_lines = section(lines, "NETS")
    faults = []
    if units is None:
        faults.append("no UNITS DISTANCE MICRONS line")
    if design != args.design:
        faults.append(f"the DEF is of design {design}, not {args.design}")
    if components is None:
        faults.append("no COMPONENTS section")
    if net_lines is None:
        faults.append("no NETS section")
    if faults:
        for fault in faults:
            print(f"handoff_spares: FAIL {args.def_file}: {fault}")
        return 1

    spares = []
    for number, statement in statements(components):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        name, cell = words[1], words[2]
        group = SPARE.fullmatch(name)
        placement = PLACEMENT.search(statement.rstrip(" ;"))
        if not group or not placement or not cell.startswith("sg13g2_"):
            faults.append(f"line {number} cannot be parsed as a placed spare cell: {statement}")
            continue
        if cell not in pins:
            faults.append(f"line {number}: cell {cell} of spare {name} is in no LEF")
            continue
        x, y, orientation = placement.groups()
        spares.append({"name": name, "cell": cell, "group": group.group(1), "x": int(x) / units, "y": int(y) / units,
                       "orientation": orientation})
    if not spares:
        faults.append(f"no spare cell (spare_gNNN_*) among the components of {args.def_file}")
    if not faults:
        faults += usage(spares, pins, connections(net_lines))
    if faults:
        for fault in faults:
            print(f"handoff_spares: FAIL {fault}")
        return 1

    lines = [f"# spare cells of {args.design}, generated by scripts/handoff_spares.py from {args.def_file}; do not edit",
             "# x_um and y_um give the lower-left corner of the placed cell, orientation as in the DEF",
             "# used: yes where an input has left the group's tie nets or an output drives a net; the pins that do so",
             "instance,cell,group,x_um,y_um,orientation,used,pins"]
    for spare in sorted(spares, key=lambda spare: spare["name"]):
        used = "yes" if spare["used"] else "no"
        lines.append(f"{spare['name']},{spare['cell']},{spare['group']},{spare['x']:.3f},{spare['y']:.3f},"
                     f"{spare['orientation']},{used},{spare['used']}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")

    groups = {spare["group"] for spare in spares}
    cells = collections.Counter(spare["cell"] for spare in spares)
    used = [spare for spare in spares if spare["used"]]
    print(f"handoff_spares: {args.output} lists {len(spares)} spare cells in {len(groups)} "
          f"group{'' if len(groups) == 1 else 's'}, {len(used)} of them used")
    for cell, count in sorted(cells.items()):
        print(f"  {cell:<20} {count:>5d}")
    for spare in sorted(used, key=lambda spare: spare["name"]):
        print(f"handoff_spares: used {spare['name']} ({spare['cell']}): {spare['used']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
