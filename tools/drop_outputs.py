"""Turns output ports of a flat netlist into plain wires, for an equivalence check that leaves them out."""

import re
import sys


def drop(text, name):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        raise SystemExit(f"{name} is no port of the netlist")
    kept = ",\n    ".join(port for port in ports if port != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{name} is declared {count} times as an output")
    return text


def main():
    source, target, *names = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    for name in names:
        text = drop(text, name)
    with open(target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
