#!/usr/bin/env python3
"""Flat static timing of the top with every engine instance as its routed netlist and extracted parasitics."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from kit_corners import CORNERS, corner_libs, pick_spef  # noqa: E402

SRAM_LIBS = ("RM_IHPSG13_1P_512x64_c2_bm_bist_{sram}.lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_{sram}.lib")


def block_instances(netlist, module):
    text = netlist.read_text()
    return sorted(set(re.findall(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(", text, re.M)))


def run_session(job, timeout):
    out = Path(job["out"])
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, **job["env"])
    log = out / "sta.log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(["sta", "-no_splash", "-exit", str(HERE / "flat_timing.tcl")], env=env,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return job, None, f"timed out after {timeout} s", time.time() - started
    results = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"flat: RESULT (\S+) ?(.*)", line)
        if match:
            results[match.group(1)] = match.group(2).split("\t") if match.group(2) else []
        elif line.startswith("flat: FAIL"):
            return job, None, line[len("flat: FAIL "):], time.time() - started
    if "done" not in results:
        return job, None, f"the session ended without its results (exit {code}, see {log})", time.time() - started
    return job, results, None, time.time() - started


def slack(results, key):
    value = results.get(key)
    if not value or value[0] == "none":
        return None
    return float(value[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--block-netlist", type=Path, required=True)
    parser.add_argument("--top", default="lbist_top")
    parser.add_argument("--block-module", default="lbist_engine")
    parser.add_argument("--top-spef", action="append", required=True,
                        help="candidate SPEF of the top, {corner} for the corner's name; the first usable one is read")
    parser.add_argument("--block-spef", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--corner", action="append", choices=["slow", "fast"], required=True)
    parser.add_argument("--lib-dir", type=Path, required=True, help="the kit's standard cell Liberty")
    parser.add_argument("--sram-dir", type=Path, required=True, help="the kit's SRAM Liberty")
    parser.add_argument("--monitor-views", type=Path, required=True, help="folder of vt_monitor_{slow,fast}.lib")
    parser.add_argument("--monitor", default="u_monitor")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    faults = []
    for path in (args.top_netlist, args.block_netlist):
        if not path.is_file():
            print(f"flat_timing: FAIL cannot read {path}")
            return 1
    blocks = block_instances(args.top_netlist, args.block_module)
    if not blocks:
        print(f"flat_timing: FAIL the top netlist holds no instance of {args.block_module}")
        return 1
    modes = {}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        modes[mode] = Path(path)

    jobs = []
    for corner in args.corner:
        setting = CORNERS[corner]
        top_spef = pick_spef(args.top_spef, corner, args.top_netlist)
        block_spef = pick_spef(args.block_spef, corner, args.block_netlist)
        if top_spef is None or block_spef is None:
            level = args.top if top_spef is None else args.block_module
            print(f"flat_timing: FAIL no SPEF of {level} at {corner} as new as its netlist")
            return 1
        print(f"{corner}: {args.top} parasitics {top_spef}")
        print(f"{corner}: {args.block_module} parasitics {block_spef}, read below {', '.join(blocks)}")
        libs = corner_libs(corner, args.lib_dir, [str(args.sram_dir / name) for name in SRAM_LIBS]
                           + [str(args.monitor_views / "vt_monitor_{view}.lib")])
        for mode, sdc in modes.items():
            jobs.append({"corner": corner, "mode": mode, "out": args.out / corner / mode, "env": {
                "FLAT_LIBS": " ".join(map(str, libs)),
                "FLAT_NETLISTS": f"{args.block_netlist} {args.top_netlist}",
                "FLAT_TOP": args.top,
                "FLAT_TOP_SPEF": str(top_spef),
                "FLAT_BLOCK_SPEF": str(block_spef),
                "FLAT_BLOCKS": " ".join(blocks),
                "FLAT_SDC": str(sdc),
                "FLAT_MONITOR": args.monitor,
                "FLAT_MONITOR_OTHER": str(args.monitor_views / f"vt_monitor_{setting['other']}.lib"),
                "FLAT_OUT": str(args.out / corner / mode),
            }})

    finished = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, results, error, seconds in pool.map(lambda job: run_session(job, args.timeout), jobs):
            finished.append((job, results, error, seconds))

    lines = []
    for job, results, error, seconds in finished:
        where = f"{job['corner']} {job['mode']}"
        if error:
            faults.append(f"{where}: {error}")
            continue
        lines.append(f"\n{where} ({seconds:.0f} s), slack in ns")
        unannotated, partial = (int(value) for value in results["parasitics"])
        if unannotated or partial:
            faults.append(f"{where}: parasitics missing on {unannotated} drivers and partial on {partial}")
        for side, check in (("max", "setup"), ("min", "hold")):
            value = slack(results, f"{side}.all")
            if value is None:
                faults.append(f"{where}: {check} finds no constrained path")
                continue
            start, end = results[f"{side}.all"][1:3]
            lines.append(f"  {check:5} worst {value:+.3f}  {start} -> {end}")
            if value < 0:
                faults.append(f"{where}: {check} slack {value:+.3f} ns at {end}")
        for block in blocks:
            for direction in ("in", "out"):
                for side, check in (("max", "setup"), ("min", "hold")):
                    key = f"{side}.{block}.{direction}"
                    value = slack(results, key)
                    if value is None:
                        faults.append(f"{where}: no constrained {check} path across {block} {direction}")
                        continue
                    start, end = results[key][1:3]
                    lines.append(f"  {check:5} across {block} {direction:3} {value:+.3f}  {start} -> {end}")
                    if value < 0:
                        faults.append(f"{where}: {check} across {block} {direction}, slack {value:+.3f} ns at {end}")
        own = CORNERS[job["corner"]]["view"]
        other = CORNERS[job["corner"]]["other"]
        for view, label in (("own", own), ("other", other)):
            for pins, kind in (("monitor_out", "outputs"), ("monitor_in", "inputs")):
                for side, check in (("max", "setup"), ("min", "hold")):
                    key = f"{side}.{pins}.{view}"
                    value = slack(results, key)
                    if value is None:
                        faults.append(f"{where}: no {check} path at the monitor's {kind} with the {label} view")
                        continue
                    start, end = results[key][1:3]
                    lines.append(f"  {check:5} monitor {kind:7} {label} view {value:+.3f}  {start} -> {end}")
                    if value < 0:
                        faults.append(f"{where}: monitor {kind} with the {label} view, {check} slack {value:+.3f} ns at {end}")

    summary = "\n".join(lines)
    print(summary)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.txt").write_text(summary + "\n" + "".join(f"FAIL {fault}\n" for fault in faults))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"flat_timing: FAIL ({len(faults)} faults)")
        return 1
    print(f"flat_timing: PASS ({len(jobs)} sessions, {', '.join(args.corner)} x {', '.join(modes)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
