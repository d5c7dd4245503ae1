#!/usr/bin/env python3
"""Holds each side of the flat paths through a block's ports to the block's port budgets."""

import argparse
import concurrent.futures
import csv
import fnmatch
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from flat_timing import SRAM_LIBS, block_instances  # noqa: E402
from kit_corners import corner_libs, pick_spef  # noqa: E402

CHECKS = {"max": ("setup", "slow"), "min": ("hold", "fast")}


def read_budgets(path):
    """The [[timing.clock]] and [[timing.port]] entries of a sign-off file and of the files that it includes."""
    clocks, ports, seen = [], [], set()
    pending = [Path(path)]
    while pending:
        current = pending.pop(0)
        if current in seen:
            continue
        seen.add(current)
        with open(current, "rb") as handle:
            data = tomllib.load(handle)
        timing = data.get("timing", {})
        clocks += timing.get("clock", [])
        ports += timing.get("port", [])
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
    return clocks, ports


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def clock_of(clocks, mode, name):
    """Period and uncertainty of a clock in a mode; an entry that names the clock wins over "*"."""
    found = [entry for entry in clocks if in_mode(entry, mode) and entry.get("name") == name]
    found = found or [entry for entry in clocks if in_mode(entry, mode) and entry.get("name") == "*"]
    if not found:
        return None
    hold, setup = found[0].get("uncertainty_ns", [0.0, 0.0])
    return {"period": float(found[0]["period_ns"]), "setup": float(setup), "hold": float(hold)}


def budget_of(ports, mode, port, direction, period):
    """The outside delay [min, max] of a port in a mode. Every entry that names the port applies, and a later one can
    only tighten, so the smallest minimum and the largest maximum are taken."""
    low, high, found = None, None, False
    for entry in ports:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not in_mode(entry, mode) or not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if f"{direction}_ns" in entry:
            pair = [float(value) for value in entry[f"{direction}_ns"]]
        elif f"{direction}_pct" in entry:
            pair = [float(value) * period / 100 for value in entry[f"{direction}_pct"]]
        else:
            continue
        found = True
        low = pair[0] if low is None else min(low, pair[0])
        high = pair[1] if high is None else max(high, pair[1])
    return (low, high) if found else None


def run_session(job, timeout):
    out = Path(job["out"])
    out.mkdir(parents=True, exist_ok=True)
    log = out / "sta.log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(["sta", "-no_splash", "-exit", str(HERE / "partition_budgets.tcl")],
                                  env=dict(os.environ, **job["env"]), stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return job, None, f"timed out after {timeout} s", time.time() - started
    results = {}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("flat: FAIL"):
            return job, None, line[len("flat: FAIL "):], time.time() - started
        match = re.match(r"flat: RESULT (\S+) ?(.*)", line)
        if match:
            results[match.group(1)] = match.group(2).split()
    if "done" not in results:
        return job, None, f"the session ended without its results (exit {code}, see {log})", time.time() - started
    return job, results, None, time.time() - started


def read_table(path):
    """Reference arrival of each instance, the split of each port's worst path, and the ports without a path."""
    references, paths, untimed = {}, [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = float(fields[2])
        elif fields[0] == "path" and len(fields) == 9:
            paths.append({"instance": fields[1], "port": fields[2], "direction": fields[3], "slack": float(fields[4]),
                          "crossing": float(fields[5]), "crossing_pin": fields[6], "start": fields[7], "end": fields[8]})
        elif fields[0] == "none" and len(fields) == 4:
            untimed.append((fields[1], fields[2], fields[3]))
        else:
            raise ValueError(f"{path}:{number}: unread line: {line}")
    return references, paths, untimed


def split(path, side, clock, budget, reference):
    """Each side's part of the path and its slack against its share. The block's share of a setup path is the period
    less the outside budget, and it carries the clock uncertainty, as in its own sign-off. The two slacks add up to the
    flat slack."""
    slack = path["slack"]
    period = clock["period"]
    if side == "max":
        share = budget[1]
        if path["direction"] == "input":
            top_part = path["crossing"] - reference
            top_slack = share - top_part
            block_slack = slack - top_slack
            block_part = period - share - block_slack
        else:
            block_part = path["crossing"] - reference + clock["setup"]
            block_slack = period - share - block_part
            top_slack = slack - block_slack
            top_part = share - top_slack
        return {"top_part": top_part, "top_slack": top_slack, "block_part": block_part, "block_slack": block_slack,
                "top_share": share, "block_share": period - share}
    floor = budget[0]
    if path["direction"] == "input":
        top_part = path["crossing"] - reference
        top_slack = top_part - floor
        block_slack = slack - top_slack
        block_part = None
    else:
        block_part = path["crossing"] - reference
        block_slack = block_part + floor - clock["hold"]
        top_slack = slack - block_slack
        top_part = None
    return {"top_part": top_part, "top_slack": top_slack, "block_part": block_part, "block_slack": block_slack,
            "top_share": floor, "block_share": None}


def bus(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--block-netlist", type=Path, required=True)
    parser.add_argument("--top", default="lbist_top")
    parser.add_argument("--block-module", default="lbist_engine")
    parser.add_argument("--top-spef", action="append", required=True,
                        help="candidate SPEF of the top, {corner} for the corner's name; the first usable one is read")
    parser.add_argument("--block-spef", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, the top's constraints")
    parser.add_argument("--budgets", type=Path, required=True, help="the block's sign-off file with its port budgets")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--lib-dir", type=Path, required=True, help="the kit's standard cell Liberty")
    parser.add_argument("--sram-dir", type=Path, required=True, help="the kit's SRAM Liberty")
    parser.add_argument("--monitor-views", type=Path, required=True, help="folder of vt_monitor_{slow,fast}.lib")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.top_netlist, args.block_netlist, args.budgets):
        if not path.is_file():
            print(f"partition_budgets: FAIL cannot read {path}")
            return 1
    blocks = block_instances(args.top_netlist, args.block_module)
    if not blocks:
        print(f"partition_budgets: FAIL the top netlist holds no instance of {args.block_module}")
        return 1
    try:
        clocks, ports = read_budgets(args.budgets)
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"partition_budgets: FAIL cannot read the budgets in {args.budgets}: {error}")
        return 1
    modes = dict(item.partition("=")[::2] for item in args.sdc)

    jobs = []
    for mode, sdc in modes.items():
        clock = clock_of(clocks, mode, args.clock)
        if clock is None:
            print(f"partition_budgets: FAIL {args.budgets} gives no period for {args.clock} in {mode}")
            return 1
        for side, (check, corner) in CHECKS.items():
            top_spef = pick_spef(args.top_spef, corner, args.top_netlist)
            block_spef = pick_spef(args.block_spef, corner, args.block_netlist)
            if top_spef is None or block_spef is None:
                level = args.top if top_spef is None else args.block_module
                print(f"partition_budgets: FAIL no SPEF of {level} at {corner} as new as its netlist")
                return 1
            print(f"{corner} {mode}: {args.top} parasitics {top_spef}, {args.block_module} parasitics {block_spef}")
            libs = corner_libs(corner, args.lib_dir, [str(args.sram_dir / name) for name in SRAM_LIBS]
                               + [str(args.monitor_views / "vt_monitor_{view}.lib")])
            out = args.out / corner / mode
            jobs.append({"mode": mode, "side": side, "check": check, "corner": corner, "clock": clock, "out": out,
                         "env": {"FLAT_LIBS": " ".join(map(str, libs)),
                                 "FLAT_NETLISTS": f"{args.block_netlist} {args.top_netlist}",
                                 "FLAT_TOP": args.top, "FLAT_TOP_SPEF": str(top_spef),
                                 "FLAT_BLOCK_SPEF": str(block_spef), "FLAT_BLOCKS": " ".join(blocks),
                                 "FLAT_SDC": sdc, "BUDGET_SIDE": side, "BUDGET_TABLE": str(out / "paths.tsv")}})

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = list(pool.map(lambda job: run_session(job, args.timeout), jobs))

    faults, lines, rows = [], [], []
    for job, results, error, seconds in finished:
        where = f"{job['corner']} {job['mode']} {job['check']}"
        if error:
            faults.append(f"{where}: {error}")
            continue
        unannotated, partial = (int(value) for value in results["parasitics"])
        if unannotated or partial:
            faults.append(f"{where}: parasitics missing on {unannotated} drivers and partial on {partial}")
        try:
            references, paths, untimed = read_table(job["out"] / "paths.tsv")
        except (OSError, ValueError) as error:
            faults.append(f"{where}: {error}")
            continue
        lines.append(f"\n{where} ({seconds:.0f} s), reference arrival "
                     + ", ".join(f"{name} {value:.3f}" for name, value in sorted(references.items())) + " ns")

        groups = {}
        for path in paths:
            if path["instance"] not in references:
                faults.append(f"{where}: no reference arrival for {path['instance']}")
                continue
            budget = budget_of(ports, job["mode"], path["port"], path["direction"], job["clock"]["period"])
            if budget is None:
                faults.append(f"{where}: {path['instance']}/{path['port']} has a path but no {path['direction']} budget")
                continue
            path.update(split(path, job["side"], job["clock"], budget, references[path["instance"]]))
            path.update(mode=job["mode"], corner=job["corner"], check=job["check"], budget_min=budget[0],
                        budget_max=budget[1])
            rows.append(path)
            groups.setdefault((path["direction"], budget), []).append(path)
        expected = {(direction, budget_of(ports, job["mode"], port, direction, job["clock"]["period"]))
                    for _, port, direction in untimed if port != args.clock}
        for key in sorted(expected - set(groups), key=str):
            if key[1] is not None:
                faults.append(f"{where}: no path through any {key[0]} with the budget {key[1][0]:g} to {key[1][1]:g} ns")

        for (direction, budget), members in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1])):
            names = sorted({bus(path["port"]) for path in members})
            worst = min(members, key=lambda path: path["slack"])
            top = min(members, key=lambda path: path["top_slack"])
            block = min(members, key=lambda path: path["block_slack"])
            lines.append(f"  {direction}s with {budget[0]:g} to {budget[1]:g} ns outside: {', '.join(names)} "
                         f"({len(members)} pins)")
            lines.append(f"    worst flat {worst['slack']:+.3f} at {worst['instance']}/{worst['port']}: "
                         + describe(worst, job["side"], args.block_module) + f"  {worst['start']} -> {worst['end']}")
            lines.append(f"    worst top     {top['top_slack']:+.3f} at {top['instance']}/{top['port']}"
                         f"  {top['start']} -> {top['end']}")
            lines.append(f"    worst {args.block_module:8} {block['block_slack']:+.3f} at "
                         f"{block['instance']}/{block['port']}  {block['start']} -> {block['end']}")
            for name in names:
                own = [path for path in members if bus(path["port"]) == name]
                top = min(own, key=lambda path: path["top_slack"])
                block = min(own, key=lambda path: path["block_slack"])
                if job["side"] == "max":
                    lines.append(f"      {name:18} top {top['top_part']:.3f} ({top['top_slack']:+.3f}), "
                                 f"{args.block_module} {block['block_part']:.3f} ({block['block_slack']:+.3f})")
                else:
                    lines.append(f"      {name:18} top {top['top_slack']:+.3f}, {args.block_module} {block['block_slack']:+.3f}")
            for side, key in (("top", "top_slack"), (args.block_module, "block_slack")):
                failing = {}
                for path in members:
                    if path[key] < 0:
                        failing.setdefault((path["instance"], bus(path["port"])), []).append(path)
                for (instance, name), over in sorted(failing.items()):
                    first = min(over, key=lambda path: path[key])
                    count = sum(1 for path in members if path["instance"] == instance and bus(path["port"]) == name)
                    faults.append(f"{where} {instance}/{first['port']} ({len(over)} of {count} pins): "
                                  + taken(first, side, key, job["side"]))
        if untimed:
            counts = {}
            for instance, port, direction in untimed:
                counts.setdefault(bus(port), set()).add(port)
            lines.append("  no path through: " + ", ".join(f"{name} ({len(found)})" for name, found in
                                                          sorted(counts.items())) + f", in each of {len(references)} instances")

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "paths.csv", "w", newline="") as handle:
        columns = ["mode", "corner", "check", "instance", "port", "direction", "budget_min", "budget_max", "slack",
                   "top_part", "top_slack", "block_part", "block_slack", "crossing_pin", "start", "end"]
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})

    summary = "\n".join(lines)
    print(summary)
    (args.out / "summary.txt").write_text(summary + "\n" + "".join(f"FAIL {fault}\n" for fault in faults))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"partition_budgets: FAIL ({len(faults)} faults)")
        return 1
    print(f"partition_budgets: PASS ({len(jobs)} sessions, {len(rows)} port paths)")
    return 0


def describe(path, side, block):
    if side == "max":
        return (f"top {path['top_part']:.3f} of {path['top_share']:.3f} ({path['top_slack']:+.3f}), "
                f"{block} {path['block_part']:.3f} of {path['block_share']:.3f} ({path['block_slack']:+.3f})")
    return f"top {path['top_slack']:+.3f}, {block} {path['block_slack']:+.3f} over {path['top_share']:g} ns outside"


def taken(path, side, key, analysis):
    if analysis == "max":
        part = path["top_part"] if key == "top_slack" else path["block_part"]
        share = path["top_share"] if key == "top_slack" else path["block_share"]
        return f"the {side} takes {part:.3f} ns of its {share:.3f} ns ({path[key]:+.3f})"
    return f"the {side}'s hold slack against its budget is {path[key]:+.3f} ns"


if __name__ == "__main__":
    sys.exit(main())
