#!/usr/bin/env python3

import argparse
import io
import shutil
import sys
from contextlib import redirect_stdout
from pathlib import Path

import sim_support


def run(arguments, files, log):
    bench = Path(arguments.bench)
    models = arguments.srams + [bench / "vt_monitor_stimulus_pkg.sv", bench / "vt_monitor_model.sv"]
    sources = [bench / "top_bench_pkg.sv", bench / "reset_four_state_tb.sv"]
    simulated = sim_support.simulate(arguments.simulator, "reset_four_state_tb", log, models + files + sources)
    lines = [line for line in sim_support.read_log(log).splitlines() if line.startswith("reset four-state:")]
    for line in lines:
        print(line)
    return simulated and "reset four-state: PASS" in lines


def check(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not arguments.rtl and not arguments.netlists:
        print(f"{arguments.name}: neither RTL nor netlists given")
        sim_support.finish(arguments.name, False)

    passed = True
    if arguments.rtl:
        print(f"{arguments.name}: RTL")
        passed = run(arguments, arguments.rtl_cells + arguments.rtl, out / "rtl.log") and passed
    if arguments.netlists:
        print(f"{arguments.name}: routed netlists")
        passed = run(arguments, arguments.cells + arguments.netlists, out / "netlist.log") and passed
    sim_support.finish(arguments.name, passed)


def cases(arguments):
    # each patch takes the reset off one register of an RTL copy
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    patches = sorted(Path(arguments.cases).glob("*.patch"))
    if not patches or not arguments.rtl:
        print(f"test-reset-four-state: no patch in {arguments.cases} or no RTL given")
        sim_support.finish("test-reset-four-state", False)

    passed = True
    for patch in patches:
        name = patch.stem
        copy = out / name
        if not sim_support.patched_copy(arguments.rtl, patch, copy):
            print(f"reset four-state: the {name} patch does not apply")
            passed = False
            continue
        report = io.StringIO()
        with redirect_stdout(report):
            failed = not run(arguments, arguments.rtl_cells + sim_support.prefixed(copy, arguments.rtl),
                             out / f"{name}.log")
        (out / f"{name}.txt").write_text(report.getvalue())
        missing = sim_support.missing_text(sim_support.expected_lines(patch.with_suffix(".expected")),
                                           report.getvalue())
        if not failed:
            print(f"reset four-state passed the {name} RTL")
            passed = False
        elif missing:
            for line in missing:
                print(f"reset four-state missed in the {name} RTL: {line}")
            passed = False
        else:
            print(f"reset four-state fails the {name} RTL")
    sim_support.finish("test-reset-four-state", passed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL of the top, without the monitor")
    parser.add_argument("--rtl-cells", nargs="+", default=[], help="models of the cells that the RTL instantiates")
    parser.add_argument("--netlists", nargs=2, metavar=("ENGINE", "TOP"), help="routed engine and top netlists")
    parser.add_argument("--cells", nargs="+", default=[], help="cell models of the netlists")
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--bench", default="tb", help="folder of the bench, its package and the monitor model")
    parser.add_argument("--cases", help="folder of patches, which turns the check into its own test on the RTL")
    parser.add_argument("--name", default="reset four-state")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.cases:
        cases(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
