#!/usr/bin/env python3
"""One release against the next at each level, as reStructuredText list-tables with a cause for every row.

The head no longer builds the earlier release, so 'reference' keeps the figures that the table needs from its
sign-off reports in a committed file, and 'table' reads that file beside the sign-off reports of the new one (by default
release 1.0 against 2.0)."""
import argparse
import hashlib
import json
import os
import re
import tomllib
from pathlib import Path

LEVELS = ["lbist_engine", "lbist_top"]
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SLACKS = [f"{side}_slack_{mode}_{corner}_ns" for mode in MODES for corner in CORNERS.values() for side in ("setup", "hold")]
FIGURES = SLACKS + ["clock_slew_ps", "port_skew_ns", "clock_skew_ns", "ir_drop_pct", "ir_drop_mv", "power_mw",
                    "placed_cells", "cell_area_um2", "wire_length_um", "drc_violations"]
POWER_SPLIT = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]

# the flow's own figure first, since it reads 0 where the last route reports no overflow line
FLOW_OVERFLOW = re.compile(r"^route: (\d+) gcell edges over the router's reserve \(budget", re.M)
SPARE = re.compile(r"^\s*sg13g2_\w+\s+(spare_g\d+_\w+)\s*\(", re.M)
SLEW_RESULT = re.compile(r"^slew: RESULT \d+ (\S+) (\S+) \d+$", re.M)

faults = []


def fault(text):
    faults.append(text)


def judged_layout(report, path, level):
    root = Path(os.path.normpath(path.parent / "../../.."))
    names = [name for name in report.get("inputs", {}) if name.endswith(".def") and Path(name).parent.name == level]
    if len(names) != 1:
        return fault(f"{path} lists {len(names)} layouts of {level} among its inputs, not one")
    layout = root / names[0]
    if not layout.is_file():
        return fault(f"{layout}, the layout that {path} judged, is missing")
    if hashlib.sha256(layout.read_bytes()).hexdigest() != report["inputs"][names[0]]:
        fault(f"{layout} has changed since sign-off read it for {path}")
    return layout


def overflow_edges(log, layout):
    if not log.is_file():
        return fault(f"{log} is missing")
    if log.resolve().parent.parent != layout.resolve().parent:
        fault(f"{log} is not a log of the layout in {layout.parent}")
    elif log.stat().st_mtime > layout.stat().st_mtime:
        fault(f"{log} is newer than {layout}, so it comes from another layout")
    text = log.read_text(errors="replace")
    counts = FLOW_OVERFLOW.findall(text)
    if not counts:
        return fault(f"{log}: no line gives the gcell edges over the router's reserve")
    return int(counts[-1])


def own_slew(folder, layout):
    worst = {}
    for corner in CORNERS:
        for mode in MODES:
            log = folder / mode / corner / "sta.log"
            if not log.is_file():
                fault(f"{log} is missing")
                continue
            if layout and log.stat().st_mtime < layout.stat().st_mtime:
                fault(f"{log} is older than {layout}, so it comes from another layout")
            match = SLEW_RESULT.search(log.read_text(errors="replace"))
            if not match:
                fault(f"{log} has no result line")
            elif corner not in worst or float(match.group(1)) > worst[corner][0]:
                worst[corner] = [float(match.group(1)), match.group(2)]
    return worst


def measure(folder, level, groute=None, clock_slew=None):
    path = Path(folder) / "report.json"
    if not path.is_file():
        return fault(f"{path} is missing")
    report = json.loads(path.read_text())
    if report.get("top") != level:
        return fault(f"{path} is a report of {report.get('top')}, not of {level}")
    data = {"figures": {}, "checks": {}}
    figures = report.get("figures", {})
    for name in FIGURES:
        if name in figures:
            data["figures"][name] = figures[name]
        else:
            fault(f"{path} has no figure {name}")
    data["figures"].update({name: figures[name] for name in POWER_SPLIT if name in figures})
    for check in ("drc", "lvs"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status is None:
            fault(f"{path} has no status of the {check} check")
        data["checks"][check] = status

    # spares by name in the netlist that sign-off wrote of the layout it judged
    netlist = Path(folder) / "layout" / "final.v"
    if netlist.is_file():
        data["spare_cells"] = len(SPARE.findall(netlist.read_text()))
    else:
        fault(f"{netlist} is missing")

    layout = judged_layout(report, path, level) if groute or clock_slew else None
    if groute and layout:
        data["overflow_edges"] = overflow_edges(Path(groute), layout)
    if clock_slew:
        data["clock_slew"] = own_slew(Path(clock_slew) / level, layout)
    return data


def rows(data, level, own_slew_rows):
    figures = data["figures"]
    table = [(f"{side} {mode} {corner} (ns)", f"{figures[f'{side}_slack_{mode}_{full}_ns']:+.3f}")
             for mode in MODES for corner, full in CORNERS.items() for side in ("setup", "hold")]
    table.append(("clock-path slew, sign-off (ps)", f"{figures['clock_slew_ps']:.1f}"))
    if own_slew_rows:
        for corner in CORNERS:
            worst = data.get("clock_slew", {}).get(corner)
            text = f"{worst[0] * 1000:.1f} at ``{worst[1]}``" if worst else "not run"
            table.append((f"clock-path slew, worst pin, {corner} (ps)", text))
    table.append(("port skew (ns)", f"{figures['port_skew_ns']:.3f}"))
    table.append(("clock skew (ns)", f"{figures['clock_skew_ns']:.3f}"))
    table.append(("static IR drop", f"{figures['ir_drop_pct']:.3f} % ({figures['ir_drop_mv']:.2f} mV)"))
    power = f"{figures['power_mw']:.2f}"
    if all(name in figures for name in POWER_SPLIT):
        power += " ({:.2f} internal, {:.2f} switching, {:.3f} leakage)".format(*(figures[name] for name in POWER_SPLIT))
    table.append(("power (mW)", power))
    spares = data["spare_cells"]
    table.append(("cells placed, spares apart", f"{figures['placed_cells'] - spares:,.0f}"))
    table.append(("spare cells", f"{spares:,}" if spares else "none"))
    table.append(("cell area (um2)", f"{figures['cell_area_um2']:,.0f}"))
    table.append(("wire length (um)", f"{figures['wire_length_um']:,.0f}"))
    if level == "lbist_top":
        table.append(("global-route overflow (gcell edges)", str(data["overflow_edges"])))
    table.append(("DRC", f"{figures['drc_violations']:.0f} markers, {data['checks']['drc']}"))
    table.append(("LVS", data["checks"]["lvs"]))
    return table


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines)


def read_notes(path):
    if not path.is_file():
        fault(f"{path} is missing")
        return {}
    return tomllib.loads(path.read_text()) if path.suffix == ".toml" else json.loads(path.read_text())


def finish(out, text):
    if faults:
        for line in faults:
            print(f"release_compare: FAIL {line}")
        print(f"release_compare: FAIL ({len(faults)} faults)")
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"release_compare: wrote {out}")
    return 0


def main():
    inputs = argparse.ArgumentParser(add_help=False)
    inputs.add_argument("--engine", required=True, help="sign-off folder of lbist_engine")
    inputs.add_argument("--top", required=True, help="sign-off folder of lbist_top")
    inputs.add_argument("--groute", required=True, help="global route log of the top")
    inputs.add_argument("--clock-slew", help="output folder of the clock slew check")
    inputs.add_argument("--run", required=True, help="the run that wrote the sign-off reports")
    inputs.add_argument("--out", type=Path, required=True)
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    modes.add_parser("reference", parents=[inputs], help="keep the earlier release's figures")
    table = modes.add_parser("table", parents=[inputs], help="write the table")
    table.add_argument("--reference", type=Path, required=True, help="the earlier release's figures")
    table.add_argument("--releases", nargs=2, default=["1.0", "2.0"], metavar=("EARLIER", "NEW"),
                       help="the two releases' names for the headings")
    table.add_argument("--notes", type=Path, required=True, help="cause of each row, by level and row name")
    table.add_argument("--draft", action="store_true", help="let notes still marked TODO through")
    args = parser.parse_args()

    sources = f"{args.engine}/report.json, {args.top}/report.json, their layout/final.v, {args.groute}"
    if args.clock_slew:
        sources += f", {args.clock_slew}"
    measured = {"lbist_engine": measure(args.engine, "lbist_engine", clock_slew=args.clock_slew),
                "lbist_top": measure(args.top, "lbist_top", args.groute, args.clock_slew)}
    if args.mode == "reference":
        kept = {"generated": f"generated by scripts/release_compare.py from {sources} (run {args.run})",
                "run": args.run, **measured}
        return finish(args.out, json.dumps(kept, indent=1) + "\n")

    if not args.reference.is_file():
        fault(f"{args.reference} is missing")
        return finish(args.out, "")
    reference = json.loads(args.reference.read_text())
    notes = read_notes(args.notes)
    earlier, new = args.releases
    header = ["figure", f"{earlier} ({reference['run']})", f"{new} ({args.run})", "cause"]
    own_slew_rows = bool(args.clock_slew) or any("clock_slew" in reference[level] for level in LEVELS)
    bodies = {}
    for level in LEVELS:
        causes = notes.get(level, {})
        bodies[level] = [[name, old, causes.get(name, "").strip()] for name, old in rows(reference[level], level, own_slew_rows)]
        for name, _, cause in bodies[level]:
            if not cause:
                fault(f"{args.notes} has no note for {level} row '{name}'")
            elif cause.startswith("TODO") and not args.draft:
                fault(f"{args.notes}: the note for {level} row '{name}' is still marked TODO")
        for name in sorted(set(causes) - {row[0] for row in bodies[level]}):
            fault(f"{args.notes} has a note for {level} row '{name}', which the table does not have")
    if faults:
        return finish(args.out, "")

    tables = []
    for level in LEVELS:
        body = [[name, old, new, cause] for (name, old, cause), (_, new) in
                zip(bodies[level], rows(measured[level], level, own_slew_rows))]
        tables.append(list_table(f"{level}, release {earlier} against {new}", header, body))
    head = (f".. generated by scripts/release_compare.py from {args.reference} (release {earlier}) and, for release "
            f"{new}, "
            f"{sources}, with the causes in {args.notes}")
    return finish(args.out, "\n\n".join([head] + tables) + "\n")


if __name__ == "__main__":
    raise SystemExit(main())
