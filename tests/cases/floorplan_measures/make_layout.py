#!/usr/bin/env python3
"""Writes a top DEF and an engine DEF with the blocks in their bands and a few cells in each placement area, and the
engine's abstract. Planted fault: the north engines stand 60 um apart."""

import sys
from pathlib import Path

UNITS = 1000
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
ENGINE = (1260.48, 485.0)
RECORD = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"


def dbu(value):
    return round(value * UNITS)


def write_def(path, design, die, core, components):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;"]
    x0, y0, x1, y1 = core
    sites = int((x1 - x0) / SITE_WIDTH)
    for index in range(int((y1 - y0) / ROW_HEIGHT)):
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index} CoreSite {dbu(x0)} {dbu(y0 + index * ROW_HEIGHT)} {orient} "
                     f"DO {sites} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def cells(prefix, count, x, y):
    return [(f"{prefix}_{index}", "sg13g2_buf_1", x + 2.4 * index, y, "N", "PLACED") for index in range(count)]


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "lbist_engine.lef").write_text(
        f"VERSION 5.8 ;\nMACRO lbist_engine\n  CLASS BLOCK ;\n  SIZE {ENGINE[0]} BY {ENGINE[1]} ;\nEND lbist_engine\n"
        "END LIBRARY\n")

    top = [("u_engine0", "lbist_engine", 129.12, 1417.92, "N", "FIXED"),
           ("u_engine1", "lbist_engine", 1449.60, 1417.92, "N", "FIXED"),
           ("u_engine2", "lbist_engine", 129.12, 117.18, "FS", "FIXED"),
           ("u_engine3", "lbist_engine", 1429.44, 117.18, "FS", "FIXED"),
           ("u_monitor", "vt_monitor", 1320.0, 3.78, "N", "FIXED")]
    for index, x in enumerate((376.32, 1201.44, 2026.08)):
        top.append((f"u_record_ram_s{index}", RECORD, x, 662.34, "N", "FIXED"))
        top.append((f"u_record_ram_n{index}", RECORD, x, 1166.64, "FS", "FIXED"))
    top.append(("u_record_ram_m0", RECORD, 376.32, 874.68, "FS", "FIXED"))
    top.append(("u_record_ram_m1", RECORD, 2026.08, 874.68, "FS", "FIXED"))
    top.append(("u_schedule_ram", TABLE, 1270.08, 947.22, "FS", "FIXED"))
    top.append(("u_result_ram", TABLE, 1700.16, 947.22, "FS", "FIXED"))
    top += cells("strip_s", 50, 20.16, 41.58) + cells("strip_n", 50, 20.16, 1950.48)
    top += cells("channel_s", 20, 400.32, 616.14) + cells("channel_c", 20, 400.32, 1100.82)
    top += cells("channel_n", 20, 400.32, 1375.92) + cells("west", 20, 20.16, 899.64)
    write_def(folder / "lbist_top.def", "lbist_top", (2820.0, 2020.0), (9.6, 3.78, 2810.4, 2016.0), top)

    engine = cells("engine", 100, 4.8, 200.34)
    write_def(folder / "lbist_engine.def", "lbist_engine", ENGINE, (4.8, 3.78, 1255.68, 480.06), engine)


if __name__ == "__main__":
    main()
