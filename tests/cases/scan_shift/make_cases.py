#!/usr/bin/env python3
"""Write copies of the routed engine netlist, each with one planted scan fault."""

import argparse
import os
import re

FLOP = re.compile(r" sg13g2_sdfrbpq_\d+ (\\?\S+)\s+\((.*?)\);", re.S)


def pin(connections, name):
    return re.search(r"\." + name + r"\((.*?)\)", connections, re.S).group(1)


def replace_pin(text, match, name, net):
    connections = re.sub(r"\." + name + r"\((.*?)\)", lambda found: f".{name}({net})", match.group(2),
                         count=1, flags=re.S)
    return text[:match.start(2)] + connections + text[match.end(2):]


def insert_before(text, match, lines):
    return text[:match.start()] + "\n" + lines + text[match.start():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    flops = list(FLOP.finditer(text))
    if len(flops) < 2000:
        raise SystemExit(f"{arguments.netlist}: only {len(flops)} scan flops")
    victim = flops[1000]
    neighbour = flops[1500]

    cases = {
        # the flop takes its functional input in shift, so the chain stops before it
        "broken": replace_pin(text, victim, "SCD", pin(victim.group(2), "D")),
        # one inverter in front of the scan input
        "inverted": insert_before(
            replace_pin(text, victim, "SCD", "planted_scan_net"), victim,
            f" wire planted_scan_net;\n sg13g2_inv_1 planted_inverter (.A({pin(victim.group(2), 'SCD')}),\n"
            f"    .Y(planted_scan_net));"),
        # a flop with no clock: the chain passes every structural test and holds one value
        "unclocked": insert_before(
            replace_pin(text, victim, "CLK", "planted_low"), victim,
            " wire planted_low;\n sg13g2_tielo planted_tie (.L_LO(planted_low));"),
        # a register on the scan enable
        "enable": replace_pin(text, victim, "SCE", pin(neighbour.group(2), "Q")),
    }
    os.makedirs(arguments.out, exist_ok=True)
    for name, netlist in cases.items():
        with open(os.path.join(arguments.out, f"{name}.v"), "w") as case:
            case.write(netlist)
    print(f"scan cases: {', '.join(cases)} at {victim.group(1)}")


if __name__ == "__main__":
    main()
