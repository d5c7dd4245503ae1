#!/usr/bin/env python3
"""Writes two sign-off trees of both levels from release 1.0's kept figures, good and bad, with a notes file for each.
The good tree has 2 and 3 spare cells and a top route log that ends at 0 edges. The bad tree lacks a figure, a
clock slew session, a route log line, notes for a row and a filled note, and its engine layout changed after sign-off."""
import hashlib
import json
import os
import sys
from pathlib import Path

reference = json.loads(Path(sys.argv[1]).read_text())
rows = json.loads(Path(sys.argv[2]).read_text())
out = Path(sys.argv[3])
layouts = {"lbist_engine": "9_final.def", "lbist_top": "10_eco.def"}

# the second route reports no overflow, so the flow's 0 stands against the router's last 45
ROUTE_LOG = """[INFO GRT-9010] 45 gcell edges exceed the adjusted capacity by 47 tracks; all have free tracks.
route: 123 gcell edges over after the incremental route, over the budget of 63; routing again
route: 0 gcell edges over the router's reserve (budget 63)
"""


def tree(name, spares):
    build = out / name / "build"
    for level, layout_name in layouts.items():
        layout = build / level / layout_name
        layout.parent.mkdir(parents=True, exist_ok=True)
        layout.write_text(f"DESIGN {level} ;\n")
        kept = reference[level]
        report = {"top": level, "figures": dict(kept["figures"], placed_cells=kept["figures"]["placed_cells"] + spares[level]),
                  "checks": {check: {"status": status, "items": []} for check, status in kept["checks"].items()},
                  "inputs": {f"build/{level}/{layout_name}": hashlib.sha256(layout.read_bytes()).hexdigest()}}
        folder = build / "signoff" / level
        (folder / "layout").mkdir(parents=True, exist_ok=True)
        (folder / "report.json").write_text(json.dumps(report))
        cells = "".join(f" sg13g2_inv_2 spare_g000_inv_{index} (.A(spare_g000_low_0));\n" for index in range(spares[level]))
        (folder / "layout" / "final.v").write_text(f"module {level} ();\n wire spare_g000_low_0;\n{cells}endmodule\n")

        # the route log before the layout, the clock slew sessions after it
        if level == "lbist_top":
            (build / level / "logs").mkdir()
            (build / level / "logs" / "7_groute.log").write_text(ROUTE_LOG)
            os.utime(build / level / "logs" / "7_groute.log", (0, layout.stat().st_mtime - 60))
        for mode in ("func", "shift"):
            for corner, (slew, pin) in kept["clock_slew"].items():
                log = build / "own-checks" / "clock_slew" / level / mode / corner / "sta.log"
                log.parent.mkdir(parents=True)
                log.write_text(f"slew: RESULT 100 {slew} {pin} 0\n")
                os.utime(log, (0, layout.stat().st_mtime + 60))
    notes = {level: {row: "case note" for row in level_rows} for level, level_rows in rows.items()}
    (out / name / "notes.json").write_text(json.dumps(notes))
    return build, notes


tree("good", {"lbist_engine": 2, "lbist_top": 3})
build, notes = tree("bad", {"lbist_engine": 0, "lbist_top": 0})

# faults
report = json.loads((build / "signoff" / "lbist_engine" / "report.json").read_text())
del report["figures"]["hold_slack_shift_fast_1p32V_m40C_ns"]
(build / "signoff" / "lbist_engine" / "report.json").write_text(json.dumps(report))
(build / "lbist_engine" / "9_final.def").write_text("DESIGN lbist_engine ;\nEND DESIGN\n")
(build / "own-checks" / "clock_slew" / "lbist_top" / "shift" / "typ" / "sta.log").unlink()
route_log = build / "lbist_top" / "logs" / "7_groute.log"
stamp = route_log.stat().st_mtime
route_log.write_text(ROUTE_LOG.splitlines()[1] + "\n")
os.utime(route_log, (0, stamp))
del notes["lbist_engine"]["port skew (ns)"]
notes["lbist_top"]["LVS"] = "TODO: check"
(out / "bad" / "notes.json").write_text(json.dumps(notes))
