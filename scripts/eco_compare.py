#!/usr/bin/env python3
"""Before-and-after tables of an ECO from two sign-off runs' folders, as reStructuredText: the main figures, each
endpoint's slack at every mode and corner, and the ECO's own figures."""
import argparse
import json
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
FROZEN = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def endpoint_slacks(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"eco_compare: {path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"eco_compare: {path}: a slack line has {len(fields)} fields")
        slacks[(fields[2], fields[5])] = (float(fields[4]), fields[6] if len(fields) > 6 else "")
    if not slacks:
        sys.exit(f"eco_compare: {path} has no slack line")
    return slacks


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            sys.exit(f"eco_compare: {path} has no {key}")
    return report


def figure(report, name, path, digits):
    if name not in report["figures"]:
        sys.exit(f"eco_compare: {path} has no figure {name}")
    value = report["figures"][name]
    if "slack" in name:
        return f"{value:+.{digits}f}"
    return f"{value:,.{digits}f}"


def status(report, check, path):
    if check not in report["checks"]:
        sys.exit(f"eco_compare: {path} has no check {check}")
    return report["checks"][check]["status"]


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the start")
    parser.add_argument("--after", required=True, help="sign-off folder of the ECO")
    parser.add_argument("--noise", type=float, default=0.005, help="slack change in ns taken as noise")
    parser.add_argument("--before-run", required=True)
    parser.add_argument("--after-run", required=True)
    parser.add_argument("--leaf-before", help="clock pins of the leaf that took the new register, before the ECO")
    parser.add_argument("--leaf-after", help="the same leaf's clock pins after the ECO")
    parser.add_argument("--new-paths", help="the ECO stage's report of the new register's paths")
    args = parser.parse_args()
    before_folder, after_folder = args.before, args.after
    args.before = str(Path(before_folder) / "report.json")
    args.after = str(Path(after_folder) / "report.json")
    before = load(args.before)
    after = load(args.after)
    header = ["figure", args.before_run, args.after_run]

    timing = []
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                name = f"{side}_slack_{mode}_{corner}_ns"
                timing.append([f"{side}, {mode}, {corner.split('_')[0]} (ns)",
                               figure(before, name, args.before, 3), figure(after, name, args.after, 3)])

    layout = []
    for name, label, digits in [("placed_cells", "placed cells", 0), ("synth_cells", "synthesized cells", 0),
                                ("registers", "registers", 0), ("cell_area_um2", "cell area (um2)", 0),
                                ("wire_length_um", "wire length (um)", 0), ("vias", "vias", 0),
                                ("power_mw", "power (mW)", 2), ("clock_power_mw", "clock power (mW)", 2),
                                ("ir_drop_pct", "IR drop (%)", 3), ("router_violations", "router violations", 0),
                                ("drc_violations", "DRC markers", 0)]:
        layout.append([label, figure(before, name, args.before, digits), figure(after, name, args.after, digits)])
    for name, label in [("port_skew_ns", "skew at the port registers (ns)"), ("clock_skew_ns", "clock skew (ns)"),
                        ("clock_slew_ps", "clock slew (ps)")]:
        layout.append([label, figure(before, name, args.before, 3), figure(after, name, args.after, 3)])
    for check in ("drc", "lvs", "equiv", "slack", "electrical", "clocks", "antenna"):
        layout.append([f"{check} check", status(before, check, args.before), status(after, check, args.after)])
    layout.append(["verdict", before["verdict"], after["verdict"]])

    endpoints = []
    for mode in MODES:
        for corner in CORNERS:
            old = endpoint_slacks(before_folder, mode, corner)
            new = endpoint_slacks(after_folder, mode, corner)
            for check in ("setup", "hold"):
                keys = [key for key in old if key[0] == check]
                shared = [key for key in keys if key in new]
                kept = [key for key in shared if new[key][1] == old[key][1]]
                changes = sorted((new[key][0] - old[key][0], key[1]) for key in kept)
                beyond = sum(1 for change, _ in changes if abs(change) > args.noise)
                added = sorted(f"{key[1]} {new[key][0]:+.3f}" for key in new if key[0] == check and key not in old)
                endpoints.append([f"{check}, {mode}, {corner.split('_')[0]}", f"{len(kept):,}",
                                  f"{changes[0][0] * 1000:+.1f} ({changes[0][1]})", f"{changes[-1][0] * 1000:+.1f}",
                                  str(beyond), str(len(shared) - len(kept)), str(len(keys) - len(shared)),
                                  "; ".join(added) or "none"])

    frozen = [[name.replace("_", " "), figure(after, name, args.after, 0)] for name in FROZEN]
    items = after["checks"].get("frozen", {}).get("items")
    if items is None:
        sys.exit(f"eco_compare: {args.after} has no items of the frozen check")
    verdicts = [[item["name"], item["status"]] for item in items]

    print(f".. generated by scripts/eco_compare.py from the sign-off reports of {args.before_run} and {args.after_run}")
    print()
    print(table(timing, header))
    print()
    print(table(layout, header))
    print()
    print(table(endpoints, ["check", "endpoints with the same worst start", "largest loss (ps)", "largest gain (ps)",
                            f"changed over {args.noise * 1000:.0f} ps", "worst start changed", "endpoints gone",
                            "new endpoints (slack, ns)"]))
    print()
    if args.leaf_before and args.leaf_after:
        leaf = []
        pins = {}
        for column, path in enumerate((args.leaf_before, args.leaf_after)):
            for line in Path(path).read_text().splitlines():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"eco_compare: {path}: a leaf line has {len(fields)} fields")
                pins.setdefault(fields[0], [None, None])[column] = fields[1:]
        if not pins:
            sys.exit("eco_compare: the leaf reports hold no pin")
        for pin, (old, new) in sorted(pins.items()):
            cells = []
            for values in (old, new):
                cells.append("none" if values is None else f"{values[0]} / {values[1]} ns, arrival {values[2]} ns")
            leaf.append([f"``{pin}``"] + cells)
        print(table(leaf, ["clock pin of the leaf (slew fast / slow)", args.before_run, args.after_run]))
        print()
    if args.new_paths:
        paths = []
        for line in Path(args.new_paths).read_text().splitlines():
            fields = line.split()
            if len(fields) != 12:
                sys.exit(f"eco_compare: {args.new_paths}: a path line has {len(fields)} fields")
            mode, corner, side = fields[:3]
            paths.append([f"{mode}, {corner}, {side}"] + [f"{fields[i + 1]} (``{fields[i + 2]}``)" for i in (3, 6, 9)])
        print(table(paths, ["new register, " + args.after_run, "into its data input (ns, from)",
                            "into its scan input (ns, from)", "from it (ns, to)"]))
        print()
    print(table(frozen, ["ECO figure", args.after_run]))
    print()
    print(table(verdicts, ["frozen item", args.after_run]))


if __name__ == "__main__":
    main()
