#!/usr/bin/env python3
"""Floorplan figures measured on the routed layout: utilization of the engine and of each placement area of the top,
clock insertion delay and skew of both levels with extracted parasitics, the channel between neighbouring engines, and
the alarm latency from the top testbench."""

import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from kit_corners import corner_libs, pick_spef  # noqa: E402

CHANNEL_WIDTH = 40.0
EDGE_SKEW = 0.3
ALARM_CYCLES = 6
UNCOUNTED = ("sg13g2_fill", "sg13g2_decap", "lbist_engine", "vt_monitor", "RM_IHPSG13")
SRAM_LIBS = ("RM_IHPSG13_1P_512x64_c2_bm_bist_{sram}.lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_{sram}.lib")
EDGE_PORTS = "chan_in* chan_out* dom_*"


class Faults(list):
    def add(self, text):
        self.append(text)
        print(f"FAIL {text}")


def read_lefs(paths):
    sizes, sites = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


class Layout:
    """Rows, placement blockages and placed instances of a DEF, as boxes in um."""

    def __init__(self, path, sizes, sites):
        text = Path(path).read_text()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.rows = []
        for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            if site not in sites:
                raise SystemExit(f"floorplan_measures: FAIL the LEFs give no size of site {site}")
            x0, y0 = float(x) / units, float(y) / units
            self.rows.append((x0, y0, x0 + int(count) * float(step) / units, y0 + sites[site][1]))
        self.blockages = [tuple(float(value) / units for value in box) for box in re.findall(
            r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
        self.instances = {}
        self.unsized = set()
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS"),
                re.M | re.S):
            if master not in sizes:
                self.unsized.add(master)
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = float(x) / units, float(y) / units
            self.instances[name.replace("\\", "")] = (master, (x0, y0, x0 + width, y0 + height))
        if not self.rows or not self.instances:
            raise SystemExit(f"floorplan_measures: FAIL {path} has no rows or no placed instances")

    def of_master(self, pattern):
        return {name: box for name, (master, box) in self.instances.items() if re.fullmatch(pattern, master)}


def region(boxes, scale=1000):
    found = db.Region()
    for x0, y0, x1, y1 in boxes:
        found.insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
    return found


def utilization(layout, areas, macros):
    """Cell area over free row area in each named box; fill and decap cells and the macros do not count."""
    rows = region(layout.rows) - region(layout.blockages) - region(macros)
    cells = region(box for master, box in layout.instances.values() if not master.startswith(UNCOUNTED))
    shares = {}
    for name, box in areas.items():
        area = region([box])
        free = (rows & area).area() / 1e6
        used = (cells & area).area() / 1e6
        shares[name] = (used, free)
    return shares


def measure_layout(args, faults):
    sizes, sites = read_lefs(args.lef)
    lines = []

    # engine
    engine = Layout(args.engine_def, sizes, sites)
    if engine.unsized:
        faults.add(f"utilization: no LEF size for {', '.join(sorted(engine.unsized))} in {args.engine_def}")
    x0 = min(row[0] for row in engine.rows)
    y0 = min(row[1] for row in engine.rows)
    x1 = max(row[2] for row in engine.rows)
    y1 = max(row[3] for row in engine.rows)
    measured = utilization(engine, {"lbist_engine": (x0, y0, x1, y1)}, [])

    # top: bands between the blocks, measured from where the blocks stand
    top = Layout(args.top_def, sizes, sites)
    if top.unsized:
        faults.add(f"utilization: no LEF size for {', '.join(sorted(top.unsized))} in {args.top_def}")
    engines = top.of_master("lbist_engine")
    srams = top.of_master("RM_IHPSG13_.*")
    monitors = top.of_master("vt_monitor")
    if len(engines) != 4 or len(srams) != 10 or len(monitors) != 1:
        faults.add(f"utilization: {len(engines)} engines, {len(srams)} SRAMs and {len(monitors)} monitors placed, "
                   f"not 4, 10 and 1")
        return lines
    core_x0 = min(row[0] for row in top.rows)
    core_x1 = max(row[2] for row in top.rows)
    core_y0 = min(row[1] for row in top.rows)
    core_y1 = max(row[3] for row in top.rows)
    centre_y = (core_y0 + core_y1) / 2
    south = [box for name, box in engines.items() if box[3] < centre_y]
    north = [box for name, box in engines.items() if box[1] > centre_y]
    sram_rows = []
    for box in sorted(srams.values(), key=lambda box: (box[1] + box[3]) / 2):
        if sram_rows and (box[1] + box[3]) / 2 - (sram_rows[-1][-1][1] + sram_rows[-1][-1][3]) / 2 < 50.0:
            sram_rows[-1].append(box)
        else:
            sram_rows.append([box])
    if len(south) != 2 or len(north) != 2 or len(sram_rows) != 3:
        faults.add(f"utilization: the blocks do not stand in the planned bands ({len(south)} south and {len(north)} "
                   f"north engines, {len(sram_rows)} SRAM rows)")
        return lines
    row_s, row_m, row_n = sram_rows
    spine_west = min(box[0] for box in srams.values())
    areas = {
        "south strip": (core_x0, core_y0, core_x1, min(box[1] for box in south)),
        "south channel": (core_x0, max(box[3] for box in south), core_x1, min(box[1] for box in row_s)),
        "central channel": (spine_west, max(box[3] for box in row_m), core_x1, min(box[1] for box in row_n)),
        "north channel": (core_x0, max(box[3] for box in row_n), core_x1, min(box[1] for box in north)),
        "north strip": (core_x0, max(box[3] for box in north), core_x1, core_y1),
        "west end": (core_x0, min(box[1] for box in row_s), spine_west, max(box[3] for box in row_n)),
    }
    macros = list(engines.values()) + list(srams.values()) + list(monitors.values())
    measured.update(utilization(top, areas, macros))
    boxes = {"lbist_engine": (x0, y0, x1, y1), **areas}
    lines.append("utilization (cells without fill over free rows)")
    for name, (used, free) in measured.items():
        box = boxes[name]
        if free <= 0:
            faults.add(f"utilization: {name} has no free rows")
            continue
        share = used / free
        lines.append(f"  {name:16} {used:10.0f} um2 in {free:10.0f} um2  {share:6.1%}  "
                     f"({box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um)")
        if share > 1.0:
            faults.add(f"utilization: {name} holds more cell area than it has rows")

    # channels between neighbouring engines
    lines.append("channels between engines")
    for pair in (north, south):
        west, east = sorted(pair)
        width = east[0] - west[2]
        names = [name for name, box in engines.items() if box in (west, east)]
        lines.append(f"  {' and '.join(sorted(names))}: {width:.2f} um")
        if not 0 < width <= CHANNEL_WIDTH:
            faults.add(f"channel: {' and '.join(sorted(names))} stand {width:.2f} um apart, "
                       f"the limit is 0 to {CHANNEL_WIDTH} um")
    return lines


def run_arrivals(job, timeout):
    out = Path(job["env"]["FLAT_OUT"])
    out.parent.mkdir(parents=True, exist_ok=True)
    log = out.with_suffix(".log")
    try:
        with open(log, "w") as handle:
            subprocess.run(["sta", "-no_splash", "-exit", str(HERE / "clock_arrivals.tcl")],
                           env=dict(os.environ, **job["env"]), stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return job, f"timed out after {timeout} s", None
    text = log.read_text(errors="replace")
    failed = re.search(r"^flat: FAIL (.*)", text, re.M)
    if failed:
        return job, failed.group(1), None
    missing = re.search(r"^flat: RESULT parasitics (\d+) (\d+)", text, re.M)
    if "flat: RESULT done" not in text or not missing:
        return job, f"the session ended without its results (see {log})", None
    if missing.groups() != ("0", "0"):
        return job, None, f"parasitics missing on {missing.group(1)} drivers and partial on {missing.group(2)}"
    return job, None, None


def spread(values):
    return min(values), max(values), statistics.mean(values), max(values) - min(values)


def measure_clocks(args, faults):
    lines = []
    blocks = sorted(set(re.findall(r"^\s*lbist_engine\s+(\S+)\s*\(", args.top_netlist.read_text(), re.M)))
    if not blocks:
        faults.add("clock: the top netlist holds no engine")
        return lines
    jobs = []
    for corner in args.corner:
        top_spef = pick_spef(args.top_spef, corner, args.top_netlist)
        block_spef = pick_spef(args.block_spef, corner, args.block_netlist)
        if top_spef is None or block_spef is None:
            faults.add(f"clock: no SPEF of {'the top' if top_spef is None else 'the engine'} at {corner} "
                       f"as new as its netlist")
            return lines
        libs = corner_libs(corner, args.lib_dir, [str(args.sram_dir / name) for name in SRAM_LIBS]
                           + [str(args.monitor_views / "vt_monitor_{view}.lib")])
        jobs.append({"corner": corner, "spefs": (top_spef, block_spef), "env": {
            "FLAT_LIBS": " ".join(map(str, libs)), "FLAT_NETLISTS": f"{args.block_netlist} {args.top_netlist}",
            "FLAT_TOP": "lbist_top", "FLAT_TOP_SPEF": str(top_spef), "FLAT_BLOCK_SPEF": str(block_spef),
            "FLAT_BLOCKS": " ".join(blocks), "FLAT_SDC": str(args.sdc), "FLAT_EDGE_PORTS": EDGE_PORTS,
            "FLAT_OUT": str(args.out / f"arrivals_{corner}.tsv")}})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = list(pool.map(lambda job: run_arrivals(job, args.timeout), jobs))

    for job, error, missing in finished:
        corner = job["corner"]
        if error:
            faults.add(f"clock {corner}: {error}")
            continue
        if missing:
            faults.add(f"clock {corner}: {missing}")
        rows = [line.split("\t") for line in Path(job["env"]["FLAT_OUT"]).read_text().splitlines()]
        roots = {}
        for row in rows:
            if row[0] == "root":
                roots.setdefault(row[1], []).append(float(row[3]))
        registers = [row for row in rows if row[0] == "register"]
        lines.append(f"clock at {corner}, register clock pins, ns (parasitics {job['spefs'][0]} and {job['spefs'][1]})")
        own = [float(row[3]) for row in registers if row[1] == "top"]
        if not own:
            faults.add(f"clock {corner}: no register of the top has a clock arrival")
            continue
        low, high, mean, skew = spread(own)
        lines.append(f"  lbist_top    {len(own):5} registers  insertion {low:.3f} to {high:.3f}, mean {mean:.3f}, "
                     f"skew {skew:.3f}")
        for block in blocks:
            inside = [float(row[3]) for row in registers if row[1] == block]
            if block not in roots or not inside:
                faults.add(f"clock {corner}: no clock arrival in {block}")
                continue
            root = statistics.mean(roots[block])
            low, high, mean, skew = spread([time - root for time in inside])
            lines.append(f"  {block:12} {len(inside):5} registers  insertion {low:.3f} to {high:.3f} from its root at "
                         f"{root:.3f}, mean {mean:.3f}, skew {skew:.3f}")
            edge = [float(row[3]) for row in registers
                    if any(place.startswith(f"{block}:inside") for place in row[4].split(","))]
            station = [float(row[3]) for row in registers
                       if any(place.startswith(f"{block}:outside") for place in row[4].split(","))]
            if not edge or not station:
                faults.add(f"clock {corner}: no registers found on both sides of {block}'s outer edge")
                continue
            both = spread(edge + station)[3]
            offset = statistics.mean(station) - statistics.mean(edge)
            lines.append(f"  {'':12} {len(edge):5} edge registers against {len(station)} retiming registers: "
                         f"skew {both:.3f}, retiming mean {offset:+.3f} from the edge mean")
            if both > EDGE_SKEW:
                faults.add(f"clock {corner}: {block}'s edge registers and their retiming registers spread over "
                           f"{both:.3f} ns, over {EDGE_SKEW} ns")
    return lines


def bench_sources(design, stubs, models):
    """Packages first, then the models, then the RTL without the stubs that the models replace, then the bench."""
    files = [name for name in design["files"] + design["bench"]["files"] if name not in stubs]
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + models + [name for name in files if name not in packages]


def measure_alarm(args, faults):
    log = args.alarm_log
    if log is None:
        # one run of the top testbench: its RTL with the monitor's model in place of its stub, the kit's SRAM models
        design = json.loads(Path(args.design).read_text())
        build = args.out / "alarm"
        command = ["verilator", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"), "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--cc", "--main", "--exe", "--build", "-j", str(args.jobs), "--Mdir", str(build / "obj"),
                   "--top-module", design["bench"]["top"], "-o", "bench",
                   *[f"-I{folder}" for folder in args.include or ["rtl", "tb"]],
                   *bench_sources(design, args.stub, args.model)]
        build.mkdir(parents=True, exist_ok=True)
        with open(build / "build.log", "w") as handle:
            try:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "a time-out"
        if code != 0:
            faults.add(f"alarm: the testbench did not build ({code}, see {build / 'build.log'})")
            return []
        runs = [plusargs for plusargs in design["bench"].get("plusargs", []) if args.alarm_test in plusargs.split()]
        if len(runs) != 1:
            faults.add(f"alarm: {len(runs)} runs of {args.design} give {args.alarm_test}, not one")
            return []
        log = build / "run.log"
        with open(log, "w") as handle:
            try:
                subprocess.run([str(build / "obj" / "bench"), *runs[0].split()], stdout=handle,
                               stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                faults.add(f"alarm: the testbench run timed out after {args.timeout} s")
                return []
    if not Path(log).is_file():
        faults.add(f"alarm: cannot read {log}")
        return []
    text = Path(log).read_text(errors="replace")
    figures = [int(value) for value in re.findall(r"^FIGURE alarm_halt_cycles (-?\d+)\s*$", text, re.M)]
    if not figures:
        faults.add(f"alarm: {log} gives no FIGURE alarm_halt_cycles")
        return []
    if "BENCH PASS" not in text:
        faults.add(f"alarm: the testbench run in {log} did not pass")
    cycles = max(figures)
    if cycles > ALARM_CYCLES:
        faults.add(f"alarm: {cycles} core cycles from the alarm to the last shift, over {ALARM_CYCLES}")
    return [f"alarm to the last channel shift: {cycles} core cycles (limit {ALARM_CYCLES}), from {log}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", action="append", choices=["layout", "clock", "alarm"],
                        help="measure only these parts; default all")
    parser.add_argument("--top-def", type=Path)
    parser.add_argument("--engine-def", type=Path)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--top-spef", action="append", default=[])
    parser.add_argument("--block-spef", action="append", default=[])
    parser.add_argument("--sdc", type=Path, help="the top's functional SDC")
    parser.add_argument("--corner", action="append", choices=["slow", "fast"])
    parser.add_argument("--lib-dir", type=Path)
    parser.add_argument("--sram-dir", type=Path)
    parser.add_argument("--monitor-views", type=Path)
    parser.add_argument("--alarm-log", type=Path, help="a testbench log to read instead of running the alarm test")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--include", action="append", help="include folder of the alarm run; default rtl and tb")
    parser.add_argument("--stub", action="append", default=[], help="an RTL file that a model replaces")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or a kit cell")
    parser.add_argument("--alarm-test", default="+test=alarm", help="picks the run among the design's plusargs")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    parts = args.part or ["layout", "clock", "alarm"]
    args.out.mkdir(parents=True, exist_ok=True)

    faults = Faults()
    report = []
    needed = {"layout": ("top_def", "engine_def"), "clock": ("top_netlist", "block_netlist", "sdc", "lib_dir", "sram_dir",
                                                             "monitor_views", "corner")}
    for part in parts:
        missing = [name for name in needed.get(part, ()) if not getattr(args, name)]
        if missing:
            faults.add(f"{part}: no --{missing[0].replace('_', '-')} given")
            continue
        files = [getattr(args, name) for name in needed.get(part, ()) if isinstance(getattr(args, name), Path)]
        unread = [path for path in files if not path.exists()]
        if unread:
            faults.add(f"{part}: cannot read {unread[0]}")
            continue
        report += {"layout": measure_layout, "clock": measure_clocks, "alarm": measure_alarm}[part](args, faults)

    print("\n".join(report))
    (args.out / "summary.txt").write_text("\n".join(report) + "\n" + "".join(f"FAIL {fault}\n" for fault in faults))
    if faults:
        print(f"floorplan_measures: FAIL ({len(faults)} faults)")
        return 1
    print(f"floorplan_measures: PASS ({', '.join(parts)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
