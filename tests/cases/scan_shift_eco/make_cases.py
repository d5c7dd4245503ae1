#!/usr/bin/env python3
"""Write copies of the routed top netlist with scan flops planted in one of its chains, as an ECO would add them."""

import argparse
import os
import re

FLOP = re.compile(r" sg13g2_sdfrbpq_\d+ (\\?\S+)\s+\((.*?)\);", re.S)


def pin(connections, name):
    return re.search(r"\." + name + r"\((.*?)\)", connections, re.S).group(1)


def plant(text, victim, names, tag=""):
    """New flops in front of the victim on its chain, each with the victim's clock, reset, data and scan enable."""
    connections = victim.group(2)
    scan_in = pin(connections, "SCD")
    lines = []
    for index, name in enumerate(names):
        scan_out = f"planted_scan_net{tag}{index}"
        lines.append(f" wire {scan_out};\n sg13g2_sdfrbpq_1 \\{name} (.Q({scan_out}),\n"
                     f"    .CLK({pin(connections, 'CLK')}),\n    .RESET_B({pin(connections, 'RESET_B')}),\n"
                     f"    .SCD({scan_in}),\n    .D({pin(connections, 'D')}),\n    .SCE({pin(connections, 'SCE')}));")
        scan_in = scan_out
    rewired = re.sub(r"\.SCD\((.*?)\)", f".SCD({scan_in})", connections, count=1, flags=re.S)
    return text[:victim.start()] + "\n" + "\n".join(lines) + "\n" + text[victim.start():victim.start(2)] + rewired \
        + text[victim.end(2):]


def plant_all(text, plantings):
    """Several plantings, from the end of the text back, so that the matches stay in place."""
    for tag, (victim, names) in enumerate(sorted(plantings, key=lambda planting: planting[0].start(), reverse=True)):
        text = plant(text, victim, names, f"_{tag}_")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the routed top before the ECO")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    flops = list(FLOP.finditer(text))
    logger = [flop for flop in flops if flop.group(1).startswith("\\u_result_logger.")]
    station = [flop for flop in flops if flop.group(1).startswith("\\u_retime3.")]
    if not logger or not station:
        raise SystemExit(f"{arguments.netlist}: no scan flop of u_result_logger or of u_retime3")
    victim = logger[0]

    added = "u_result_logger.failed_q$_SDFFE_PP0P_ "
    spare = "u_result_logger.spare_q$_DFF_P_ "
    cases = {
        # the ECO's flop in front of a flop of its unit
        "grown": plant(text, victim, [added]),
        # the netlist as it was
        "unchanged": text,
        # a flop other than the ECO's
        "misnamed": plant(text, victim, [spare]),
        # the ECO's flop and one more on the same chain
        "two_added": plant(text, victim, [added, spare]),
        # the ECO's flop, and one more in a station at the south edge, on another chain
        "two_chains": plant_all(text, [(victim, [added]), (station[0], [spare])]),
    }
    os.makedirs(arguments.out, exist_ok=True)
    for name, netlist in cases.items():
        with open(os.path.join(arguments.out, f"{name}.v"), "w") as case:
            case.write(netlist)
    print(f"scan eco cases: {', '.join(cases)} in front of {victim.group(1)}")


if __name__ == "__main__":
    main()
