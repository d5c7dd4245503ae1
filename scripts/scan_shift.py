#!/usr/bin/env python3

import argparse
import io
import shlex
import shutil
import subprocess
import sys
import time
from contextlib import redirect_stdout
from pathlib import Path

import sim_support

HERE = Path(__file__).resolve().parent

# the divider's two flops stay off the chains
TOP_PLAIN_FLOPS = r"u_monitor_if\.divider_q\[[01]\].*"


def check_level(arguments, level, engine, out):
    # The simulation runs also where the trace has found a fault.
    start = time.monotonic()
    out.mkdir(parents=True, exist_ok=True)
    bench = Path(arguments.bench)
    name = level.removeprefix("lbist_")
    lengths = out / "lengths.hex"

    trace = [sys.executable, str(HERE / "scan_chains.py"), "--engine", engine]
    trace += [option for liberty in arguments.liberty for option in ("--liberty", liberty)]
    files = list(arguments.cells)
    if level == "lbist_top":
        trace += ["--top", arguments.top, "--plain", TOP_PLAIN_FLOPS, *shlex.split(arguments.trace_options)]
        files += arguments.srams + [bench / "vt_monitor_stimulus_pkg.sv", bench / "vt_monitor_model.sv", engine,
                                    arguments.top]
    else:
        files += [engine]
    files += [bench / "scan_shift_checker.sv", bench / f"scan_shift_{name}_tb.sv"]
    trace += ["--lengths", str(lengths)]

    with open(out / "trace.txt", "w") as handle:
        traced = subprocess.run(trace, stdout=handle, stderr=subprocess.STDOUT).returncode == 0
    print((out / "trace.txt").read_text(), end="")

    log = out / "simulation.log"
    simulated = sim_support.simulate(arguments.simulator, f"scan_shift_{name}_tb", log, files, [f"+lengths={lengths}"])
    lines = [line for line in sim_support.read_log(log).splitlines() if line.startswith("scan shift:")]
    for line in lines:
        print(line)
    print(f"scan shift: {level} took {time.monotonic() - start:.0f} s")
    return traced and simulated and f"scan shift: {level} PASS" in lines


def check(arguments):
    out = Path(arguments.out)
    passed = check_level(arguments, "lbist_engine", arguments.engine, out / "lbist_engine")
    if arguments.top:
        passed = check_level(arguments, "lbist_top", arguments.engine, out / "lbist_top") and passed
    sim_support.finish("scan shift", passed)


def cases(arguments):
    # every planted fault must fail the engine's check with the lines that name it
    out = Path(arguments.out)
    folder = Path(arguments.cases)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    subprocess.run([sys.executable, str(folder / "make_cases.py"), "--netlist", arguments.engine, "--out", str(out)],
                   check=True)

    expected = {}
    for line in (folder / "expected.txt").read_text().splitlines():
        name, pattern = line.split("\t", 1)
        expected.setdefault(name, []).append(pattern)
    if not expected:
        print(f"test-scan-shift: {folder} lists no case")
        sim_support.finish("test-scan-shift", False)

    passed = True
    for name, patterns in expected.items():
        report = io.StringIO()
        with redirect_stdout(report):
            failed = not check_level(arguments, "lbist_engine", str(out / f"{name}.v"), out / name)
        (out / f"{name}.txt").write_text(report.getvalue())
        missing = sim_support.missing_regex(patterns, report.getvalue())
        if not failed:
            print(f"scan shift passed the {name} netlist")
            passed = False
        elif missing:
            for pattern in missing:
                print(f"scan shift missed in the {name} netlist: {pattern}")
            passed = False
        else:
            print(f"scan shift fails the {name} netlist")
    sim_support.finish("test-scan-shift", passed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--engine", required=True, help="routed engine netlist")
    parser.add_argument("--top", help="routed top netlist, checked with the engine")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the cells' pins")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--srams", nargs="+", default=[], help="SRAM models, for the top")
    parser.add_argument("--bench", default="tb", help="folder of the scan benches and the monitor model")
    parser.add_argument("--trace-options", default="", help="further options of the top's chain trace")
    parser.add_argument("--cases", help="folder of planted faults, which turns the check into its own test")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.cases:
        cases(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
