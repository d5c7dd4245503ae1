#!/usr/bin/env python3
"""Write copies of release 2.0's routed top netlist in which spare scan flops are taken into use and spliced into the
chains as a metal-only change does it, with no cell added, and copies with the faults that the ECO's scan check must
find."""

import argparse
import os
import re

FLOP = re.compile(r" (sg13g2_sdfrbpq?_\d+) (\\?\S+)\s+\((.*?)\);", re.S)
SPARE = re.compile(r"spare_g\d+_sdfrbpq_\d+")


def pin(connections, name):
    found = re.search(r"\." + name + r"\((.*?)\)", connections, re.S)
    return found.group(1) if found else None


def set_pin(connections, name, net):
    if pin(connections, name) is None:
        return f".{name}({net}),\n    " + connections.lstrip()
    return re.sub(r"\." + name + r"\((.*?)\)", lambda match: f".{name}({net})", connections, count=1, flags=re.S)


class Netlist:
    """The text of a netlist with edits to the connections of its flops, applied from the end back."""

    def __init__(self, text):
        self.text = text
        self.flops = {match.group(2).lstrip("\\"): match for match in FLOP.finditer(text)}
        self.edits = {}
        self.wires = []
        self.planted = {}

    def connections(self, name):
        return self.edits.get(name, self.flops[name].group(3))

    def connect(self, name, pin_name, net):
        self.edits[name] = set_pin(self.connections(name), pin_name, net)

    def splice(self, spare, victim, clock=True, enable=True, data=True, *, tag):
        """The spare in front of the victim on its chain, with the victim's clock, scan enable and data where asked."""
        victim_connections = self.connections(victim)
        output = f"eco_case_{tag}"
        self.wires.append(output)
        self.connect(spare, "SCD", pin(victim_connections, "SCD"))
        self.connect(spare, "Q", output)
        for wanted, pin_name in ((clock, "CLK"), (enable, "SCE"), (data, "D")):
            if wanted:
                self.connect(spare, pin_name, pin(victim_connections, pin_name))
        self.connect(victim, "SCD", output)

    def plant(self, name, victim, *, tag):
        """A new flop, as no metal-only change can add, in front of the victim."""
        victim_connections = self.connections(victim)
        output = f"eco_case_{tag}"
        self.wires.append(output)
        self.planted[victim] = (f" sg13g2_sdfrbpq_1 \\{name} (.Q({output}),\n"
                                f"    .CLK({pin(victim_connections, 'CLK')}),\n"
                                f"    .RESET_B({pin(victim_connections, 'RESET_B')}),\n"
                                f"    .SCD({pin(victim_connections, 'SCD')}),\n"
                                f"    .D({pin(victim_connections, 'D')}),\n"
                                f"    .SCE({pin(victim_connections, 'SCE')}));\n")
        self.connect(victim, "SCD", output)

    def write(self, path):
        text = self.text
        planted = self.planted
        for name in sorted(set(self.edits) | set(planted), key=lambda name: self.flops[name].start(), reverse=True):
            match = self.flops[name]
            if name in self.edits:
                text = text[:match.start(3)] + self.edits[name] + text[match.end(3):]
            if name in planted:
                text = text[:match.start()] + "\n" + planted[name] + text[match.start():]
        module = re.search(r"^module lbist_top\b.*?;\n", text, re.M | re.S)
        declarations = "".join(f" wire {wire};\n" for wire in self.wires)
        text = text[:module.end()] + declarations + text[module.end():]
        with open(path, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the routed top before the ECO")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    flops = Netlist(text).flops
    spares = sorted(name for name in flops if SPARE.fullmatch(name))
    registers = sorted(name for name in flops if name.startswith("u_registers.") and pin(flops[name].group(3), "SCD"))
    stations = sorted(name for name in flops if name.startswith("u_retime3.") and pin(flops[name].group(3), "SCD"))
    if len(spares) < 2 or not registers or not stations:
        raise SystemExit(f"{arguments.netlist}: fewer than two spare flops, or no chain flop of u_registers or u_retime3")
    spare, other = spares[0], spares[-1]
    victim = registers[0]

    def case(*steps):
        netlist = Netlist(text)
        for index, (action, *values) in enumerate(steps):
            getattr(netlist, action)(*values, tag=str(index)) if action != "connect" else netlist.connect(*values)
        return netlist

    cases = {
        # the spare in front of a register of the registers unit, clocked, enabled and fed as the ECO does
        "grown": case(("splice", spare, victim)),
        # the netlist as it was
        "unchanged": case(),
        # a new flop, which a metal-only change cannot add, where the spare should be
        "misnamed": case(("plant", "u_registers.added_q$_DFF_P_", victim)),
        # two spares on the same chain
        "two_added": case(("splice", spare, victim), ("splice", other, victim)),
        # two spares, the second in a station of the south strip on another chain
        "two_chains": case(("splice", spare, victim), ("splice", other, stations[0])),
        # the spare spliced, but its clock left on the tie
        "unclocked": case(("splice", spare, victim, False, True, True)),
        # the spare spliced, but its scan enable left on the tie
        "tied_enable": case(("splice", spare, victim, True, False, True)),
        # a spare clocked, enabled and fed, but on no chain
        "off_chain": case(*[("connect", spare, name, pin(flops[victim].group(3), name)) for name in ("CLK", "SCE", "D")]),
    }
    os.makedirs(arguments.out, exist_ok=True)
    for name, netlist in cases.items():
        netlist.write(os.path.join(arguments.out, f"{name}.v"))
    print(f"scan eco cases: {', '.join(cases)}, with {spare} and {other} in front of {victim} and {stations[0]}")


if __name__ == "__main__":
    main()
