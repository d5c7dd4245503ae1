#!/usr/bin/env python3
"""Clock-path slew on the final layout: the slew at every pin of the clock network, at every corner, against the tightest
set_max_transition -clock_path of each mode's SDC, which every mode must set."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from kit_corners import CORNERS, corner_libs, pick_spef  # noqa: E402


def commands(path, seen=None):
    """The Tcl commands of an SDC with comments and line continuations removed, following sources inside the project."""
    seen = set() if seen is None else seen
    path = Path(path)
    if path.resolve() in seen:
        return
    seen.add(path.resolve())
    text = re.sub(r"\\\n", " ", path.read_text())
    for line in text.splitlines():
        for command in re.split(r";(?=(?:[^\"]*\"[^\"]*\")*[^\"]*$)", line):
            command = command.strip()
            if not command or command.startswith("#"):
                continue
            words = command.split()
            if words[0] in ("source", "read_sdc") and len(words) > 1:
                inner = Path(words[-1])
                if not inner.is_absolute() and inner.is_file():
                    yield from commands(inner, seen)
                    continue
            yield path, command


def clock_path_limit(sdc):
    """The tightest set_max_transition -clock_path of an SDC in ns, None where it sets none; raises on an unread one."""
    limits = []
    for path, command in commands(sdc):
        words = command.split()
        if words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if re.fullmatch(r"[0-9]*\.?[0-9]+(e-?[0-9]+)?", word)]
        if not values:
            raise ValueError(f"{path}: cannot read the limit of: {command}")
        limits.append(float(values[0]))
    return min(limits) if limits else None


def keyed(items, what):
    found = {}
    for item in items or []:
        key, _, value = item.partition("=")
        if not value:
            raise SystemExit(f"clock_slew: FAIL {what} '{item}' is not KEY=VALUE")
        found.setdefault(key, []).append(value)
    return found


def run_session(job, timeout):
    out = Path(job["out"])
    out.mkdir(parents=True, exist_ok=True)
    log = out / "sta.log"
    try:
        with open(log, "w") as handle:
            subprocess.run(["sta", "-no_splash", "-exit", str(HERE / "clock_slew.tcl")], env=dict(os.environ, **job["env"]),
                           stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return job, None, f"timed out after {timeout} s"
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("slew: FAIL"):
            return job, None, line[len("slew: FAIL "):]
        match = re.match(r"slew: RESULT (\d+) (\S+) (\S+) (\d+)", line)
        if match:
            return job, (int(match.group(1)), float(match.group(2)), match.group(3), int(match.group(4))), None
    return job, None, f"the session ended without its result (see {log})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", required=True, help="LEVEL:MODE=FILE, every mode of every level")
    parser.add_argument("--netlist", action="append", help="LEVEL=FILE")
    parser.add_argument("--spef", action="append", help="LEVEL=FILE, {corner} for the corner; the first usable one")
    parser.add_argument("--lib", action="append", help="LEVEL=FILE of a macro, {sram} and {view} for the corner")
    parser.add_argument("--lib-dir", type=Path, required=True, help="the kit's standard cell Liberty")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # limits in the constraints
    limited = {}
    for level_mode, files in keyed(args.sdc, "--sdc").items():
        level, _, mode = level_mode.partition(":")
        for sdc in files:
            if not Path(sdc).is_file():
                print(f"clock_slew: FAIL cannot read {sdc}")
                return 1
            try:
                limit = clock_path_limit(sdc)
            except ValueError as error:
                print(f"clock_slew: FAIL {error}")
                return 1
            if limit is None:
                print(f"clock_slew: FAIL {level} {mode}: {sdc} sets no clock-path slew limit (set_max_transition -clock_path)")
                return 1
            print(f"{level} {mode}: {sdc} limits clock-path slew to {limit} ns")
            limited[(level, mode)] = (sdc, limit)

    # slew at every clock pin where a limit is set
    netlists = keyed(args.netlist, "--netlist")
    spefs = keyed(args.spef, "--spef")
    libs = keyed(args.lib, "--lib")
    jobs = []
    for (level, mode), (sdc, limit) in sorted(limited.items()):
        if level not in netlists or not Path(netlists[level][0]).is_file():
            print(f"clock_slew: FAIL no final netlist of {level}")
            return 1
        netlist = netlists[level][0]
        for corner in args.corner:
            spef = pick_spef(spefs.get(level, []), corner, netlist)
            if spef is None:
                print(f"clock_slew: FAIL no SPEF of {level} at {corner} as new as its netlist")
                return 1
            out = args.out / level / mode / corner
            jobs.append({"level": level, "mode": mode, "corner": corner, "limit": limit, "out": out, "env": {
                "SLEW_LIBS": " ".join(map(str, corner_libs(corner, args.lib_dir, libs.get(level, [])))),
                "SLEW_NETLIST": netlist, "SLEW_TOP": level, "SLEW_SPEF": str(spef), "SLEW_SDC": sdc,
                "SLEW_LIMIT": str(limit), "SLEW_OUT": str(out / "over_limit.tsv")}})

    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, result, error in pool.map(lambda job: run_session(job, args.timeout), jobs):
            where = f"{job['level']} {job['mode']} {job['corner']}"
            if error:
                faults.append(f"{where}: {error}")
                continue
            count, worst, pin, over = result
            print(f"{where}: {count} clock pins, worst slew {worst:.3f} ns at {pin}, limit {job['limit']} ns")
            if over:
                faults.append(f"{where}: {over} clock pins over {job['limit']} ns, worst {worst:.3f} ns at {pin} "
                              f"(list in {job['out'] / 'over_limit.tsv'})")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"clock_slew: FAIL ({len(faults)} faults)")
        return 1
    print(f"clock_slew: PASS ({len(jobs)} sessions)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
