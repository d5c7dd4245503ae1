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


def runs(arguments, rtl, out):
    # A run also fails on a log that lacks the figures of a checker, which shows that one was not bound.
    design = json.loads(Path(arguments.design).read_text())
    plusargs = design["bench"]["plusargs"]
    files = arguments.models + rtl + design["bench"]["files"] + arguments.bench_files
    out.mkdir(parents=True, exist_ok=True)
    if not plusargs:
        print(f"properties: {arguments.design} lists no run of the top testbench")
        return False

    passed = True
    for index, line in enumerate(plusargs, 1):
        words = line.split()
        test = re.search(r"\+test=([a-z_]+)", line)
        name = f"{index}-{test.group(1) if test else ''}"

        # the bench's runs from a random start name it in the plusargs that the sign-off simulator reads
        random_start = None
        if "+verilator+rand+reset+2" in words:
            seed = re.search(r"\+verilator\+seed\+(\d+)", line)
            random_start = (seed.group(1) if seed else "1", design["top"])

        start = time.monotonic()
        log = out / f"{name}.log"
        result = sim_support.simulate(arguments.simulator, design["bench"]["top"], log, files, words, random_start)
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
    parser.add_argument("--cases", help="folder of patches, which turns the check into its own test")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.cases:
        cases(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
