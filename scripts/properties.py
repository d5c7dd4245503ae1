#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import time
from contextlib import redirect_stdout
from pathlib import Path

import sim_support

FAILED_PROPERTY = re.compile(r"property [a-z_]* failed")


def benches(arguments, design):
    # the design file's testbench, or a wrapper of it, then another testbench of the top
    listed = []
    if not arguments.no_design_runs:
        top = arguments.bench_top or design["bench"]["top"]
        listed.append((top, design["bench"]["files"], design["bench"]["plusargs"], ""))
    if arguments.extra_top:
        listed.append((arguments.extra_top, arguments.extra_files, arguments.extra_runs, f"{arguments.extra_top}-"))
    return listed


def runs(arguments, rtl, out):
    design = json.loads(Path(arguments.design).read_text())
    out.mkdir(parents=True, exist_ok=True)
    listed = benches(arguments, design)
    if not listed or not all(plusargs for _, _, plusargs, _ in listed):
        print("properties: no testbench, or one without runs")
        return False

    passed = True
    for top, sources, plusargs, prefix in listed:
        passed = bench_runs(arguments, design, rtl, out, top, sources, plusargs, prefix) and passed
    return passed


def bench_runs(arguments, design, rtl, out, top, sources, plusargs, prefix):
    # A run also fails on a log that lacks the figures of a checker, which shows that one was not bound.
    files = arguments.models + rtl + sources + arguments.bench_files
    passed = True
    for index, line in enumerate(plusargs, 1):
        words = line.split()
        test = re.search(r"\+(?:test|case)=([a-z_]+)", line)
        name = f"{prefix}{index}-{test.group(1) if test else ''}"

        # the bench's runs from a random start name it in the plusargs that the sign-off simulator reads
        random_start = None
        if "+verilator+rand+reset+2" in words:
            seed = re.search(r"\+verilator\+seed\+(\d+)", line)
            random_start = (seed.group(1) if seed else "1", design["top"])

        start = time.monotonic()
        log = out / f"{name}.log"
        result = sim_support.simulate(arguments.simulator, top, log, files, words, random_start)
        text = sim_support.read_log(log)
        failed = len(FAILED_PROPERTY.findall(text))
        figures = len(re.findall(r"^properties: ", text, re.M))
        result = result and re.search(r"^BENCH PASS", text, re.M) and failed == 0 and figures == arguments.checkers
        print(f"properties: run {name} {'PASS' if result else 'FAIL'}, {failed} failed checks, "
              f"{figures} of {arguments.checkers} checkers, {time.monotonic() - start:.0f} s")
        passed = passed and bool(result)
    return passed


def check(arguments):
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    start = time.monotonic()
    passed = runs(arguments, arguments.rtl, out)
    print(f"properties: every run took {time.monotonic() - start:.0f} s")
    sim_support.finish("properties", passed)


def cases(arguments):
    # each patch breaks one property in an RTL copy
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    patches = sorted(Path(arguments.cases).glob("*.patch"))
    if not patches:
        print(f"test-properties: no patch in {arguments.cases}")
        sim_support.finish("test-properties", False)

    passed = True
    for patch in patches:
        name = patch.stem
        case = out / name
        copy = case / "rtl_copy"
        if not sim_support.patched_copy(arguments.rtl, patch, copy):
            print(f"properties: the {name} patch does not apply")
            passed = False
            continue
        summary = case / "summary.txt"
        with open(summary, "w") as handle, redirect_stdout(handle):
            failed = not runs(arguments, sim_support.prefixed(copy, arguments.rtl), case)
        logs = {log.name: log.read_text(errors="replace") for log in sorted(case.glob("*.log"))}
        expected = sim_support.expected_lines(patch.with_suffix(".expected"))
        missing = [line for line in expected if not any(line in text for text in logs.values())]
        fired = [log for log, text in logs.items() if FAILED_PROPERTY.search(text)]
        if not failed:
            print(f"properties passed the {name} RTL")
            passed = False
        elif missing:
            for line in missing:
                print(f"properties missed in the {name} RTL: {line}")
            passed = False
        else:
            print(f"properties fail the {name} RTL in {' '.join(fired)}")
    sim_support.finish("test-properties", passed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--design", default="design.json", help="design file with the testbench's files and runs")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL of the top, without the monitor")
    parser.add_argument("--models", nargs="+", default=[], help="SRAM models and the cells that the RTL instantiates")
    parser.add_argument("--bench-files", nargs="+", default=[], help="the monitor model and the checkers")
    parser.add_argument("--checkers", type=int, required=True, help="checkers bound into the design")
    parser.add_argument("--bench-top", help="top module of the design file's runs, a wrapper of its testbench")
    parser.add_argument("--extra-top", help="another testbench of the top, run after the design file's")
    parser.add_argument("--extra-files", nargs="+", default=[], help="that testbench's own files")
    parser.add_argument("--extra-runs", nargs="+", default=[], help="its runs, one line of plusargs each")
    parser.add_argument("--no-design-runs", action="store_true", help="only the other testbench's runs")
    parser.add_argument("--cases", help="folder of patches, which turns the check into its own test")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.cases:
        cases(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
