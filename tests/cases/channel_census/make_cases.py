#!/usr/bin/env python3
"""Writes a small top in the shape of the real one, its route guides, congestion report and log, good and with faults."""

import argparse
import os
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import channel_census  # noqa: E402

GCELL = 7200
DIE = 40 * GCELL
ADJUSTMENTS = {"Metal2": 0.4, "Metal3": 0.2, "Metal4": 0.05, "Metal5": 0.05, "TopMetal1": 0.0}
ENGINE = (115200, 43200)
SRAM = (108000, 28800)
PINS = 32

# The reported edge lies in the middle row of the north channel (y 201.6 to 208.8 um), 7.2 um from the SRAM tops and
# from the engines, so nothing blocks it: 18 tracks on Metal3 and on Metal5, 14 and 17 after the adjustments.
EDGE_COLUMN = 12
EDGE_ROW = 28
EDGE_CAPACITY = 14 + 17
METAL3_NETS = 15


def engine_lef():
    lines = ["VERSION 5.8 ;", "MACRO lbist_engine", "  CLASS BLOCK ;", f"  SIZE {ENGINE[0] / 1000} BY {ENGINE[1] / 1000} ;",
             "  PIN load_data[0]", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER Metal4 ;",
             "        RECT 40.0 0 40.2 0.72 ;", "    END", "  END load_data[0]", "  OBS"]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {ENGINE[0] / 1000} {ENGINE[1] / 1000} ;"]
    return "\n".join(lines + ["  END", "END lbist_engine", "END LIBRARY", ""])


def pin_x(net):
    # each read data pin stands in the gcell column where its net leaves the SRAM
    before, after = spread(net)
    return (EDGE_COLUMN - before) * GCELL - 28800 + 600 + 600 * (net // 3)


def sram_lef():
    name = "RM_IHPSG13_1P_case"
    lines = ["VERSION 5.8 ;", f"MACRO {name}", "  CLASS BLOCK ;", f"  SIZE {SRAM[0] / 1000} BY {SRAM[1] / 1000} ;"]
    for bit in range(PINS):
        x = pin_x(bit) / 1000
        lines += [f"  PIN A_DOUT[{bit}]", "    DIRECTION OUTPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER Metal2 ;",
                  f"        RECT {x:.2f} 0 {x + 0.26:.2f} 0.26 ;", "    END", f"  END A_DOUT[{bit}]"]
    lines.append("  OBS")
    for layer in ("Metal1", "Metal3"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {SRAM[0] / 1000} {SRAM[1] / 1000} ;"]
    for layer in ("Metal2", "Metal4"):
        lines += [f"    LAYER {layer} SPACING 0.21 ;", f"      RECT 0 0.52 {SRAM[0] / 1000} {SRAM[1] / 1000} ;"]
    return "\n".join(lines + ["  END", f"END {name}", "END LIBRARY", ""])


def placements():
    macros = []
    for name, x, y, orient in (("u_engine0", 14400, 216000, "N"), ("u_engine1", 158400, 216000, "N"),
                               ("u_engine2", 14400, 28800, "FS"), ("u_engine3", 158400, 28800, "FS")):
        macros.append((name, "lbist_engine", x, y, orient))
    rows = (("N", 165600, "FS", ("u_record_ram0", "u_record_ram1")), ("M", 122400, "FS", ("u_record_ram5", "u_record_ram3")),
            ("S", 79200, "N", ("u_record_ram4", "u_record_ram6")))
    for row, y, orient, names in rows:
        for name, x in zip(names, (28800, 151200)):
            macros.append((f"{name}.u_macro", "RM_IHPSG13_1P_case", x, y, orient))
    return macros


def spread(net):
    return net % 3, (net // 3) % 3


def design():
    # Each net leaves its SRAM pin upright on Metal2, climbs to the channel's middle row on Metal2 or Metal4, runs
    # along it on Metal3 or Metal5 across the reported edge and drops to its loader register beyond.
    cells = []
    nets = {}
    guides = {}
    for net in range(PINS):
        before, after = spread(net)
        left, right = EDGE_COLUMN - before, EDGE_COLUMN + 1 + after
        upright = "Metal2" if net % 2 == 0 else "Metal4"
        flop = f"u_loader0.data_q[{net}]$_DFF_P_"
        cells.append((flop, "sg13g2_sdfrbpq_1", right * GCELL + 480 * (net % 8), 195300 + 3780 * (net % 2)))
        source = ("u_record_ram0.u_macro", f"A_DOUT[{net}]")
        leaving = (left * GCELL, 187200, (left + 1) * GCELL, 201600, "Metal2")
        boxes = [(left * GCELL, 194400, (left + 1) * GCELL, 208800, upright),
                 (left * GCELL, 201600, (right + 1) * GCELL, 208800, "Metal3" if net < METAL3_NETS else "Metal5"),
                 (right * GCELL, 194400, (right + 1) * GCELL, 208800, upright)]
        name = f"u_record_capture0.data_q[{net}]"
        if net == 0:
            cells.append(("hold1", "sg13g2_buf_1", left * GCELL + 960, 199080))
            nets["u_record_ram0.read_data[0]"] = [source, ("hold1", "A")]
            guides["u_record_ram0.read_data[0]"] = [leaving]
            source = ("hold1", "X")
            name = "net1"
        else:
            boxes.insert(0, leaving)
        nets[name] = [source, (flop, "D")]
        guides[name] = boxes
    return cells, nets, guides


def write_def(path):
    cells, nets, guides = design()
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN lbist_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;",
             f"GCELLGRID X 0 DO {DIE // GCELL} STEP {GCELL} ;", f"GCELLGRID Y 0 DO {DIE // GCELL} STEP {GCELL} ;"]
    for layer, step, start in (("Metal1", 420, 420), ("Metal2", 480, 480), ("Metal3", 420, 420), ("Metal4", 480, 480),
                               ("Metal5", 420, 420), ("TopMetal1", 3280, 1640)):
        for axis in "XY":
            lines.append(f"TRACKS {axis} {start} DO {(DIE - start) // step + 1} STEP {step} LAYER {layer} ;")
    components = [(name, master, x, y, orient) for name, master, x, y, orient in placements()]
    components += [(name, master, x, y, "N") for name, master, x, y in cells]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        status = "FIXED" if master in ("lbist_engine", "RM_IHPSG13_1P_case") else "PLACED"
        lines.append(f"    - {escape(name)} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", "SPECIALNETS 0 ;", "END SPECIALNETS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"    - {escape(name)} " + " ".join(f"( {escape(inst)} {escape(pin)} )" for inst, pin in pins) +
                     " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return guides


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_guides(path, guides):
    lines = []
    for name, boxes in guides.items():
        lines += [escape(name), "("] + [f"{x0} {y0} {x1} {y1} {layer}" for x0, y0, x1, y1, layer in boxes] + [")"]
    path.write_text("\n".join(lines) + "\n")


def write_report(path, guides, capacity=EDGE_CAPACITY, usage_text=None):
    crossing = sorted(escape(name) for name, boxes in guides.items() if any(box[4] in ("Metal3", "Metal5")
                                                                           for box in boxes))
    x, y = EDGE_COLUMN * GCELL / 1000, EDGE_ROW * GCELL / 1000
    usage = usage_text or str(len(crossing))
    path.write_text("violation type: Horizontal congestion\n"
                    "\tsrcs: " + " ".join(f"net:{name}" for name in crossing) + "\n"
                    f"\tcomment: capacity:{capacity} usage:{usage} congestion:1\n"
                    f"\tbbox = ({x:.4f}, {y:.4f}) - ({x + 7.2:.4f}, {y + 7.2:.4f}) on Layer -\n")


def write_log(path, totals):
    lines = ["[INFO GRT-0020] Min routing layer: Metal2", "[INFO GRT-0021] Max routing layer: TopMetal1"]
    for layer, pitch, via in (("Metal1", 0.42, 0.365), ("Metal2", 0.48, 0.415), ("Metal3", 0.42, 0.415),
                              ("Metal4", 0.48, 0.415), ("Metal5", 0.42, 0.62), ("TopMetal1", 3.28, 3.21)):
        lines.append(f"[INFO GRT-0088] Layer {layer:9} Track-Pitch = {pitch:.4f}  line-2-Via Pitch: {via:.4f}")
    lines += ["", "[INFO GRT-0053] Routing resources analysis:", "          Routing      Original      Derated      Resource",
              "Layer     Direction    Resources     Resources    Reduction (%)",
              "---------------------------------------------------------------",
              "Metal1     Horizontal          0             0          0.00%"]
    for layer, (direction, original, derated) in totals.items():
        lines.append(f"{layer:10} {direction:10} {original:>10} {derated:>13} {100 * (1 - derated / original):>12.2f}%")
    lines += ["---------------------------------------------------------------", "",
              "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.",
              "route: 1 gcell edges over the router's reserve (budget 63)", ""]
    path.write_text("\n".join(lines))


def resources(folder, tech_lef, cell_lef):
    # The case has no router, so its resources table is the census's own count: only the planted faults may differ.
    layers = {}
    channel_census.read_tech_lef(tech_lef, layers)
    macros = {}
    for path in (cell_lef, folder / "blocks.lef"):
        channel_census.read_macro_lef(path, macros)
    layout = channel_census.read_def(folder / "top.def")
    grid = channel_census.Grid(layout)
    log = {"closer": set(), "pitches": {}}
    shapes = channel_census.obstructions(layout, macros, set(ADJUSTMENTS))
    totals = {}
    for name, adjustment in ADJUSTMENTS.items():
        free, capacity = channel_census.layer_capacity(layout, macros, layers[name], shapes[name], grid, log, adjustment)
        direction = "Horizontal" if layers[name].direction == "H" else "Vertical"
        totals[name] = (direction, sum(map(sum, free)), sum(map(sum, capacity)))
    return totals


def write_case(folder, tech_lef, cell_lef, **faults):
    folder.mkdir(parents=True)
    (folder / "blocks.lef").write_text(engine_lef() + sram_lef())
    (folder / "setup.tcl").write_text("set route_adjustments {" +
                                      " ".join(f"{layer} {share}" for layer, share in ADJUSTMENTS.items()) + "}\n")
    guides = write_def(folder / "top.def")
    write_guides(folder / "top.guide", guides)
    write_report(folder / "top_congestion.rpt", guides, faults.get("capacity", EDGE_CAPACITY), faults.get("usage"))
    write_log(folder / "top.log", resources(folder, tech_lef, cell_lef))
    if faults.get("no_report"):
        (folder / "top_congestion.rpt").unlink()
    if faults.get("bad_guide"):
        lines = (folder / "top.guide").read_text().splitlines()
        lines[2] = " ".join(lines[2].split()[:4])
        (folder / "top.guide").write_text("\n".join(lines) + "\n")
    if faults.get("first_pass"):
        text = (folder / "top.log").read_text()
        first = "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.\n"
        (folder / "top.log").write_text(text.replace(first, first + "[INFO GRT-9010] 0 gcell edges exceed the adjusted "
                                                     "capacity by 0 tracks; all have free tracks.\n")
                                        .replace("route: 1 gcell edges", "route: 0 gcell edges"))
    if faults.get("no_route_line"):
        text = (folder / "top.log").read_text()
        (folder / "top.log").write_text(text.replace("route: 1 gcell edges over the router's reserve (budget 63)\n", ""))


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef"
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--tech-lef", default=str(kit / "sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", default=str(kit / "sg13g2_stdcell.lef"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    write_case(out / "good", arguments.tech_lef, arguments.cell_lef)
    write_case(out / "missing_report", arguments.tech_lef, arguments.cell_lef, no_report=True)
    write_case(out / "unparsed_report", arguments.tech_lef, arguments.cell_lef, usage="32x")
    write_case(out / "capacity_differs", arguments.tech_lef, arguments.cell_lef, capacity=EDGE_CAPACITY + 5)
    write_case(out / "free_share", arguments.tech_lef, arguments.cell_lef)
    write_case(out / "unparsed_guide", arguments.tech_lef, arguments.cell_lef, bad_guide=True)
    write_case(out / "no_route_line", arguments.tech_lef, arguments.cell_lef, no_route_line=True)
    write_case(out / "first_pass", arguments.tech_lef, arguments.cell_lef, first_pass=True)


if __name__ == "__main__":
    main()
