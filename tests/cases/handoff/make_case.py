#!/usr/bin/env python3
"""Writes the bad inputs of the hand-off checks into one folder: two top GDS files beside a tiny kit and engine, a
level folder with a stray file and one that lacks a described file, a SPEF in femtofarads, a netlist whose
constraints name a port it lacks, a shift-mode model that lacks scan arcs, and two abstracts with a pin moved."""

import sys
from pathlib import Path

import klayout.db as db

case = Path(sys.argv[1])
case.mkdir(parents=True, exist_ok=True)

METAL1 = (8, 0)
METAL4 = (50, 0)


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout


def draw_inverter(layout):
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(*METAL1)).insert(db.DBox(0, 0, 0.96, 3.78))
    return cell


def draw_engine(layout):
    inverter = draw_inverter(layout)
    engine = layout.create_cell("lbist_engine")
    engine.shapes(layout.layer(*METAL4)).insert(db.DBox(0, 0, 20, 10))
    engine.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(2, 2)))
    return engine



def timing(pin, kind):
    return f"""      timing() {{
        related_pin : "{pin}";
        timing_type : {kind};
      }}
"""


def model(name, pins):
    text = f"library ({name}) {{\n  time_unit : \"1ns\";\n  cell (lbist_engine) {{\n"
    text += '    pin("clk") {\n      direction : input;\n      clock : true;\n    }\n'
    for pin, direction, arcs in pins:
        text += f'    pin("{pin}") {{\n      direction : {direction};\n'
        text += "".join(timing("clk", kind) for kind in arcs)
        text += "    }\n"
    return text + "  }\n}\n"


# kit cells and the engine as hardened
layout = new_layout()
draw_inverter(layout)
layout.write(str(case / "cells.gds"))

layout = new_layout()
draw_engine(layout)
layout.write(str(case / "lbist_engine.gds"))

# top with a buffer that is referenced but never merged
layout = new_layout()
engine = draw_engine(layout)
buffer = layout.create_cell("sg13g2_buf_4")
buffer.ghost_cell = True
top = layout.create_cell("lbist_top")
top.insert(db.DCellInstArray(engine.cell_index(), db.DTrans(10, 10)))
top.insert(db.DCellInstArray(buffer.cell_index(), db.DTrans(40, 10)))
layout.write(str(case / "unresolved.gds"))

# top whose engine cell came through without its layout
layout = new_layout()
inverter = draw_inverter(layout)
engine = layout.create_cell("lbist_engine")
top = layout.create_cell("lbist_top")
top.insert(db.DCellInstArray(engine.cell_index(), db.DTrans(10, 10)))
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(40, 10)))
layout.write(str(case / "empty_engine.gds"))

# level folder with a file that is not part of the hand-off
folder = case / "lbist_engine"
folder.mkdir(exist_ok=True)
for name in ("lbist_engine.v", "lbist_engine.func.sdc", "lbist_engine_slow.spef.tmp"):
    (folder / name).write_text(f"{name}\n")

# level folder whose statement names a file that is not there
folder = case / "lbist_top"
folder.mkdir(exist_ok=True)
(folder / "lbist_top.func.sdc").write_text("lbist_top.func.sdc\n")

# SPEF in femtofarads
(case / "femtofarad.spef").write_text("""*SPEF "IEEE 1481-1998"
*DESIGN "lbist_engine"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET rst_n 2.5
*CONN
*P rst_n I
*I reset_q:D I
*CAP
1 rst_n 1.25
2 reset_q:D 1.25
*RES
1 rst_n reset_q:D 12.0
*END
""")

# netlist and constraints that name a port the netlist lacks
(case / "readback.v").write_text("""module readback (clk, rst_n, done);
  input clk;
  input rst_n;
  output done;

  sg13g2_dfrbpq_1 done_q (.CLK(clk), .RESET_B(rst_n), .D(1'b1), .Q(done));
endmodule
""")
(case / "readback.sdc").write_text("""create_clock -name clk -period 8.695 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 3.5 -clock clk [get_ports {rst_n start}]
set_output_delay 3.5 -clock clk [get_ports done]
""")

# functional model and a shift model under the same library name that lost arcs and a pin
CHECKS = ["setup_rising", "hold_rising"]
EDGES = ["rising_edge", "rising_edge"]
(case / "functional.lib").write_text(model("lbist_engine_slow", [
    ("dft_scan_in[0]", "input", CHECKS), ("dft_scan_in[1]", "input", CHECKS),
    ("dft_scan_out[0]", "output", EDGES), ("dft_scan_out[1]", "output", EDGES)]))
(case / "no_scan_arcs.lib").write_text(model("lbist_engine_slow", [
    ("dft_scan_in[0]", "input", CHECKS), ("dft_scan_in[1]", "input", ["hold_rising"]),
    ("dft_scan_out[0]", "output", [])]))

# abstracts of two releases, with one pin moved in the second
ABSTRACT = """VERSION 5.8 ;
MACRO lbist_top
  CLASS BLOCK ;
  SIZE 2820 BY 2020 ;
  PIN dft_scan_en
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 {low} 0.72 {high} ;
    END
  END dft_scan_en
END lbist_top
END LIBRARY
"""
(case / "release_1_0.lef").write_text(ABSTRACT.format(low="787.29", high="787.71"))
(case / "release_1_1.lef").write_text(ABSTRACT.format(low="791.49", high="791.91"))
