#!/usr/bin/env python3
"""Write copies of the routed engine netlist, each with one planted scan fault."""

import argparse
import os
import re

FLOP = re.compile(r" sg13g2_sdfrbpq_\d+ (\\?\S+)\s+\((.*?)\);", re.S)
SPARE = re.compile(r"spare_g\d+_sdfrbpq_\d+")


def pin(connections, name):
    return re.search(r"\." + name + r"\((.*?)\)", connections, re.S).group(1)


def replace_pin(text, match, name, net):
    connections = re.sub(r"\." + name + r"\((.*?)\)", lambda found: f".{name}({net})", match.group(2),
                         count=1, flags=re.S)
    return text[:match.start(2)] + connections + text[match.end(2):]


def add_pin(text, match, name, net):
    return text[:match.end(2)] + f",\n    .{name}({net})" + text[match.end(2):]


def insert_before(text, match, lines):
    return text[:match.start()] + "\n" + lines + text[match.start():]


def rename(text, match, name):
    return text[:match.start(1)] + name + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    flops = [flop for flop in FLOP.finditer(text) if not SPARE.fullmatch(flop.group(1))]
    spares = [flop for flop in FLOP.finditer(text) if SPARE.fullmatch(flop.group(1))]
    if len(flops) < 2000 or not spares:
        raise SystemExit(f"{arguments.netlist}: {len(flops)} scan flops and {len(spares)} spare flops")
    victim = flops[1000]
    neighbour = flops[1500]
    spare = spares[0]

    # the spare flop between the victim and the flop before it on the chain; edits go from the end of the text so
    # that the earlier match positions hold, and the new net is declared ahead of both
    first, last = sorted((victim, spare), key=lambda match: match.start())
    edits = {victim.group(1): lambda text: replace_pin(text, victim, "SCD", "planted_spare_q"),
             spare.group(1): lambda text: replace_pin(add_pin(text, spare, "Q", "planted_spare_q"), spare, "SCD",
                                                      pin(victim.group(2), "SCD"))}
    stitched = edits[first.group(1)](edits[last.group(1)](text))
    stitched = insert_before(stitched, first, " wire planted_spare_q;")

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
        # spare flops: one stitched into a chain, one on the functional clock, one on the scan enable
        "spare_chained": stitched,
        "spare_clocked": replace_pin(text, spare, "CLK", pin(victim.group(2), "CLK")),
        "spare_enable": replace_pin(text, spare, "SCE", pin(victim.group(2), "SCE")),
        # a name like a spare's that the pattern does not take: an ordinary scan flop with its enable tied
        "spare_named": rename(text, spare, spare.group(1).rsplit("_", 1)[0]),
    }
    os.makedirs(arguments.out, exist_ok=True)
    for name, netlist in cases.items():
        with open(os.path.join(arguments.out, f"{name}.v"), "w") as case:
            case.write(netlist)
    print(f"scan cases: {', '.join(cases)} at {victim.group(1)} and {spare.group(1)}")


if __name__ == "__main__":
    main()
