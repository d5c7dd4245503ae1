"""Compare the ECO's final DEF with the base's: cells, special wiring and the wiring of every net.

Every component must stand as it stood (master, place, orientation), the special nets must be equal, and only the
touched nets may differ. The report lists each net whose wiring changed.
"""

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"compare: {path} has no {name} section")
        found[name] = match.group(1)
    return found


def entries(section):
    items = {}
    for entry in section.split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry[2:].split(None, 1)[0]
        items[name] = " ".join(entry.split())
    return items


def wiring(entry):
    """A net's wiring as the set of its pieces, since a writer may list the same pieces in another order."""
    start = entry.find("+ ROUTED")
    if start < 0:
        return ()
    end = entry.find(" + ", start + 2)
    pieces = entry[start + len("+ ROUTED"):end if end >= 0 else len(entry)].split(" NEW ")
    return tuple(sorted(piece.strip() for piece in pieces))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    touched = set(open(args.touched).read().split())
    faults = []
    lines = []

    start_cells = entries(start["COMPONENTS"])
    final_cells = entries(final["COMPONENTS"])
    changed = sorted(n for n in set(start_cells) | set(final_cells) if start_cells.get(n) != final_cells.get(n))
    lines.append(f"components: {len(start_cells)} at the start, {len(final_cells)} at the end, {len(changed)} differ")
    faults += [f"component {name} differs" for name in changed]

    for name in ("SPECIALNETS", "PINS"):
        if entries(start[name]) != entries(final[name]):
            faults.append(f"{name} differ")
        lines.append(f"{name.lower()}: {'equal' if entries(start[name]) == entries(final[name]) else 'differ'}")

    start_nets = entries(start["NETS"])
    final_nets = entries(final["NETS"])
    rerouted = sorted(n for n in set(start_nets) | set(final_nets)
                      if wiring(start_nets.get(n, "")) != wiring(final_nets.get(n, "")))
    pins_only = sorted(n for n in set(start_nets) & set(final_nets)
                       if n not in rerouted and start_nets[n] != final_nets[n])
    faults += [f"net {name} changed other than in its wiring but is not touched" for name in pins_only
               if name not in touched]
    lines.append(f"nets: {len(start_nets)} at the start, {len(final_nets)} at the end, {len(rerouted)} with other "
                 f"wiring, {len(touched)} touched")
    for name in rerouted:
        mark = "touched" if name in touched else "NOT TOUCHED"
        lines.append(f"  {name} {mark}")
        if name not in touched:
            faults.append(f"net {name} was not touched but its wiring differs")
    missing = sorted(n for n in touched if n not in final_nets)
    faults += [f"touched net {name} is not in the final DEF" for name in missing]

    for fault in faults[:50]:
        lines.append(f"FAIL {fault}")
    lines.append(f"compare: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
