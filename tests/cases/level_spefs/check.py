#!/usr/bin/env python3
"""Builds a sign-off folder with parasitics under every level's runs, each newer than the last and all newer than the
netlist, and checks that each level's candidate patterns pick a SPEF of that level's own runs alone."""

import argparse
import os
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from kit_corners import CORNERS, pick_spef  # noqa: E402

RUNS = ["lbist_top", "lbist_top.timing", "lbist_top_eco", "lbist_top_eco.timing", "lbist_top_revision",
        "lbist_engine", "lbist_engine.checks"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True, help="the folder that stands for the build folder")
    parser.add_argument("--level", action="append", required=True, help="LEVEL=PATTERN, the level's runs as the checks give them")
    args = parser.parse_args()

    netlist = args.root / "netlist.v"
    netlist.parent.mkdir(parents=True, exist_ok=True)
    netlist.write_text("module top; endmodule\n")
    start = time.time() - 1000
    os.utime(netlist, (start, start))
    for corner in CORNERS.values():
        for index, run in enumerate(RUNS):
            spef = args.root / "signoff" / run / "parasitics" / f"{corner['spef']}.spef"
            spef.parent.mkdir(parents=True, exist_ok=True)
            spef.write_text(f"*SPEF of {run}\n")
            os.utime(spef, (start + 10 * (index + 1), start + 10 * (index + 1)))

    faults = 0
    for item in args.level:
        level, _, pattern = item.partition("=")
        for corner in CORNERS:
            picked = pick_spef([pattern], corner, netlist)
            run = picked.parent.parent.name if picked else None
            own = run is not None and (run == level or run.startswith(level + "."))
            print(f"{'' if own else 'FAIL '}{level} at {corner}: {picked or 'no SPEF'}")
            faults += not own
    print(f"level spefs: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
