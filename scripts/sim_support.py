import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def simulate(simulator, bench, log, files, plusargs=(), random_start=None):
    command = [simulator]
    if random_start:
        command += ["--random-start", *random_start]
    command += [bench, str(log), *map(str, files), *plusargs]
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    try:
        return subprocess.run(command).returncode == 0
    except OSError as error:
        Path(log).write_text(f"simulator did not start: {error}\n")
        return False


def read_log(path):
    # a log that the run never wrote reads as one line that says so
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        return f"no log: {error}\n"


def patched_copy(files, patch, out):
    for name in files:
        target = Path(out) / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    with open(patch) as handle:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(out)], stdin=handle,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout, end="")
    return result.returncode == 0


def expected_lines(path):
    # An expected file without a line gives one that no output holds, so that its case can't pass.
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    return lines or [f"(no expected line in {path})"]


def missing_regex(patterns, text):
    return [pattern for pattern in patterns if not re.search(pattern, text, re.M)]


def missing_text(lines, text):
    return [line for line in lines if line not in text]


def prefixed(root, files):
    return [os.path.join(root, name) for name in files]


def finish(name, passed):
    print(f"{name}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)
