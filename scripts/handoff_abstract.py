#!/usr/bin/env python3
"""Keeps the outline, signal pins and supply pins of a released abstract as a reference, and checks a new abstract
against it. Obstructions and antenna figures are left out, since a new layout may change them."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SUPPLY = ("POWER", "GROUND")
LIMIT = 20
UNITS = 1000


class LefError(Exception):
    pass


def read_lef(path):
    """Returns the first macro of a LEF: name, class, origin, size and, for each pin, direction, use and ports."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    macro = None
    pin = None
    port = None
    layer = None
    skip = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if macro is None:
            if words[0] == "MACRO":
                macro = {"macro": words[1], "class": None, "origin": [0.0, 0.0], "size": None, "pins": {}}
            continue
        if skip:
            if words == ["END"]:
                skip = False
            continue
        if port is not None:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4:
                    raise LefError(f"{where}: cannot parse the shape '{line.strip()}'")
                port.append([layer] + [float(value) for value in values])
            elif words == ["END"]:
                port = None
                layer = None
            else:
                raise LefError(f"{where}: cannot parse '{line.strip()}' in a port of pin {pin['name']}")
            continue
        if pin is not None:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                port = []
                pin["ports"].append(port)
            elif words[0] == "END" and words[1:2] == [pin["name"]]:
                name = pin.pop("name")
                macro["pins"][name] = pin
                pin = None
            continue
        if words[0] == "CLASS":
            macro["class"] = words[1]
        elif words[0] == "ORIGIN":
            macro["origin"] = [float(words[1]), float(words[2])]
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise LefError(f"{where}: cannot parse the size '{line.strip()}'")
            macro["size"] = [float(words[1]), float(words[3])]
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
        elif words[0] == "OBS":
            skip = True
        elif words[0] == "END" and words[1:2] == [macro["macro"]]:
            break
    else:
        raise LefError(f"{path}: {'no MACRO' if macro is None else 'the macro does not end'}")
    if macro["size"] is None or not macro["pins"]:
        raise LefError(f"{path}: macro {macro['macro']} has no SIZE or no pin")
    for pin in macro["pins"].values():
        for port in pin["ports"]:
            port.sort()
        pin["ports"].sort()
    return macro


def split(macro):
    """The macro's outline, signal pins and supply pins, as the reference keeps them."""
    level = {key: macro[key] for key in ("macro", "class", "origin", "size")}
    level["pins"] = {name: pin for name, pin in sorted(macro["pins"].items()) if pin["use"] not in SUPPLY}
    level["supply_pins"] = {name: pin for name, pin in sorted(macro["pins"].items()) if pin["use"] in SUPPLY}
    return level


def count(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_manifest(path, lef):
    """The run and commit of the hand-off folder that holds the LEF, which its manifest must list by its hash."""
    try:
        text = path.read_text()
    except OSError as error:
        raise LefError(f"cannot read the manifest {path}: {error}")
    run = re.search(r"^run: (\S+)", text, re.M)
    commit = re.search(r"^commit: (\S+) \((.*)\)", text, re.M)
    listed = re.search(rf"^\s+{re.escape(lef.name)}\s+\d+\s+([0-9a-f]{{64}})$", text, re.M)
    if not run or not commit or not listed:
        raise LefError(f"{path} gives no run, commit or hash of {lef.name}")
    if listed.group(1) != sha256(lef):
        raise LefError(f"{lef} is not the file that {path} lists")
    return {"run": run.group(1), "commit": commit.group(1), "tree": commit.group(2)}


def number(value):
    return int(value) if value == int(value) else value


def packed(pin):
    return [pin["direction"], pin["use"], [[[shape[0], *map(number, shape[1:])] for shape in port]
                                           for port in pin["ports"]]]


def unpacked(pin):
    direction, use, ports = pin
    return {"direction": direction, "use": use, "ports": ports}


def dump(reference):
    """JSON with one pin a line, so that a change of the reference reads as a diff of the pins it touches."""
    def compact(value):
        return json.dumps(value, separators=(",", ":"))

    lines = ["{"]
    for key in ("generated", "command", "release", "pin_format"):
        lines.append(f"  {compact(key)}: {compact(reference[key])},")
    lines.append('  "levels": {')
    levels = list(reference["levels"].items())
    for position, (name, level) in enumerate(levels):
        lines.append(f"    {compact(name)}: {{")
        for key in ("source", "macro", "class"):
            lines.append(f"      {compact(key)}: {compact(level[key])},")
        for key in ("origin", "size"):
            lines.append(f"      {compact(key)}: {compact([number(value) for value in level[key]])},")
        for key in ("pins", "supply_pins"):
            lines.append(f"      {compact(key)}: {{")
            pins = list(level[key].items())
            for index, (pin, value) in enumerate(pins):
                lines.append(f"        {compact(pin)}: {compact(packed(value))}{',' if index < len(pins) - 1 else ''}")
            lines.append("      }" + ("," if key == "pins" else ""))
        lines.append("    }" + ("," if position < len(levels) - 1 else ""))
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def reference(args):
    levels = {}
    sources = []
    for entry in args.level:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            print(f"handoff_abstract: FAIL --level {entry} is not LEVEL=FOLDER")
            return 1
        lef = args.handoff / folder / f"{name}.lef"
        try:
            level = split(read_lef(lef))
            source = {"file": f"{folder}/{name}.lef", "sha256": sha256(lef)}
            source.update(read_manifest(args.handoff / folder / "MANIFEST.txt", lef))
        except LefError as error:
            print(f"handoff_abstract: FAIL {error}")
            return 1
        if level["macro"] != name:
            print(f"handoff_abstract: FAIL {lef} holds macro {level['macro']}, not {name}")
            return 1
        levels[name] = {"source": source, **level}
        sources.append(f"{name} {count(level['pins'], 'signal pin')}, {count(level['supply_pins'], 'supply pin')}")
    command = ["python3 scripts/handoff_abstract.py reference --release", args.release, "--handoff HANDOFF"]
    command += [f"--level {entry}" for entry in args.level] + ["-o", str(args.output)]
    data = {
        "generated": f"by scripts/handoff_abstract.py from the abstracts of release {args.release}'s hand-off, "
                     "whose files, hashes, run and commit are given under source; do not edit",
        "command": " ".join(command) + f", where HANDOFF is the hand-off folder of release {args.release}",
        "release": args.release,
        "pin_format": "[direction, use, ports], each port a list of shapes [layer, x1, y1, x2, y2] in um",
        "levels": levels,
    }
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(dump(data))
    print(f"handoff_abstract: {args.output} keeps {'; '.join(sources)}")
    return 0


def shapes(port):
    return " ".join(f"{shape[0]} ({', '.join(f'{value:g}' for value in shape[1:])})" for shape in port)


def normalize(ports):
    """Ports as sorted shapes in database units, so that the comparison is exact and independent of order."""
    return sorted(sorted((shape[0], *(round(value * UNITS) for value in shape[1:])) for shape in port)
                  for port in ports)


def compare_pin(name, expected, found, release):
    faults = []
    for key in ("direction", "use"):
        if expected[key] != found[key]:
            faults.append(f"pin {name}: {key} {found[key]}, release {release} has {expected[key]}")
    if normalize(expected["ports"]) != normalize(found["ports"]):
        faults.append(f"pin {name}: shapes {' | '.join(shapes(port) for port in found['ports'])}, "
                      f"release {release} has {' | '.join(shapes(port) for port in expected['ports'])}")
    return faults


def check(args):
    try:
        data = json.loads(args.reference.read_text())
        expected = data["levels"][args.level]
        release = data["release"]
        for kind in ("pins", "supply_pins"):
            expected[kind] = {name: unpacked(pin) for name, pin in expected[kind].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"handoff_abstract: FAIL the reference {args.reference} has no abstract of {args.level}: {error!r}")
        return 1
    try:
        found = split(read_lef(args.lef))
    except LefError as error:
        print(f"handoff_abstract: FAIL {error}")
        return 1

    faults = []
    for key in ("macro", "class"):
        if expected[key] != found[key]:
            faults.append(f"{key} {found[key]}, release {release} has {expected[key]}")
    for key in ("origin", "size"):
        if [round(value * UNITS) for value in expected[key]] != [round(value * UNITS) for value in found[key]]:
            faults.append(f"{key} {found[key]}, release {release} has {expected[key]}")
    for kind, title in (("pins", "signal pin"), ("supply_pins", "supply pin")):
        for name in sorted(set(expected[kind]) - set(found[kind])):
            faults.append(f"{title} {name} of release {release} is missing")
        for name in sorted(set(found[kind]) - set(expected[kind])):
            faults.append(f"{title} {name} is not in release {release}")
        for name in sorted(set(expected[kind]) & set(found[kind])):
            faults += compare_pin(name, expected[kind][name], found[kind][name], release)

    if faults:
        for fault in faults[:LIMIT]:
            print(f"handoff_abstract: FAIL {args.lef}: {fault}")
        if len(faults) > LIMIT:
            print(f"handoff_abstract: FAIL {args.lef}: {len(faults) - LIMIT} more differences")
        return 1
    print(f"handoff_abstract: PASS {args.lef} has release {release}'s outline {found['size'][0]:g} by "
          f"{found['size'][1]:g} um, its {count(found['pins'], 'signal pin')} and "
          f"{count(found['supply_pins'], 'supply pin')} ({args.reference})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("reference", help="write the reference from a release's hand-off folders")
    making.add_argument("--release", required=True)
    making.add_argument("--handoff", type=Path, required=True, help="the release's hand-off folder")
    making.add_argument("--level", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level and its folder in the hand-off, which holds LEVEL.lef and MANIFEST.txt")
    making.add_argument("-o", "--output", type=Path, required=True)
    checking = commands.add_parser("check", help="check an abstract against the reference")
    checking.add_argument("lef", type=Path)
    checking.add_argument("--reference", type=Path, required=True)
    checking.add_argument("--level", required=True)
    args = parser.parse_args()
    return reference(args) if args.command == "reference" else check(args)


if __name__ == "__main__":
    sys.exit(main())
