#!/usr/bin/env python3
"""Writes the layouts of the floorplan measures' own case, then changes the top's nets as a metal-only change does:
group g001's a21oi, nor2, mux2 and flop are taken into use with new nets to logic cells, and revision bit 4 moves from
its tie-low cell's net to its tie-high cell's. Planted faults: g002's nor2 has an input on a logic net but drives
nothing, and the engine's planted faults stay where no spare may be in use."""

import importlib.util
import re
import sys
from pathlib import Path

BASE = Path(__file__).resolve().parent.parent / "floorplan_measures" / "make_layout.py"

# new nets of the change: (driver, pin), then the loads
NEW_NETS = {
    "eco_run_active": [("channel_c_0", "X"), ("spare_g001_a21oi_0", "A1")],
    "eco_halt": [("channel_c_1", "X"), ("spare_g001_a21oi_0", "A2"), ("spare_g002_nor2_0", "A")],
    "eco_cone": [("spare_g001_a21oi_0", "Y"), ("spare_g001_nor2_0", "A")],
    "eco_clear": [("channel_c_2", "X"), ("spare_g001_nor2_0", "B")],
    "eco_next": [("spare_g001_nor2_0", "Y"), ("spare_g001_sdfrbpq_0", "D")],
    "eco_seen": [("spare_g001_sdfrbpq_0", "Q"), ("spare_g001_a21oi_0", "B1"), ("spare_g001_mux2_0", "A1"),
                 ("channel_c_5", "A")],
    "eco_clock": [("channel_c_3", "X"), ("spare_g001_sdfrbpq_0", "CLK")],
    "eco_scan_enable": [("channel_c_4", "X"), ("spare_g001_sdfrbpq_0", "SCE")],
    "eco_scan_in": [("channel_c_6", "X"), ("spare_g001_sdfrbpq_0", "SCD")],
    "eco_old_next": [("channel_c_7", "X"), ("spare_g001_mux2_0", "A0")],
    "eco_status_read": [("channel_c_8", "X"), ("spare_g001_mux2_0", "S")],
    "eco_read": [("spare_g001_mux2_0", "X"), ("channel_c_9", "A")],
}


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    folder = Path(sys.argv[1])
    spec = importlib.util.spec_from_file_location("base_layout", BASE)
    base = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(base)
    sys.argv = [str(BASE), str(folder)]
    base.main()

    path = folder / "lbist_top.def"
    text = path.read_text()
    taken = {pin for pins in NEW_NETS.values() for pin in pins}
    lines = []
    for line in re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1).splitlines():
        name = line.split()[1]
        for instance, pin in taken:
            line = line.replace(f" ( {escape(instance)} {pin} )", "")
        lines.append(line)
    lines += [f"    - {name} " + " ".join(f"( {escape(instance)} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;"
              for name, pins in NEW_NETS.items()]

    # revision bit 4: its read gate moves to the tie-high cell's net
    bit = "u_registers.u_revision"
    gate = " ( u_registers.g_read\\[4\\] A )"
    lines = [line.replace(gate, "") if line.split()[1] == escape(f"{bit}.revision[4]") else
             line.replace(" + USE", gate + " + USE") if line.split()[1] == f"{bit}.unused_high_4" else line
             for line in lines]
    body = "\n".join(lines) + "\n"
    text = re.sub(r"^NETS \d+ ;\n.*?^END NETS", lambda match: f"NETS {len(lines)} ;\n{body}END NETS", text,
                  flags=re.M | re.S)
    path.write_text(text)


if __name__ == "__main__":
    main()
