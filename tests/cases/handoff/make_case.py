#!/usr/bin/env python3
"""Writes the bad inputs of the hand-off checks into one folder: two top GDS files beside a tiny kit and engine, a
level folder with a stray file and one that lacks a described file, a SPEF in femtofarads, a netlist whose
constraints name a port it lacks, a shift-mode model that lacks scan arcs, models of three corners out of order, a
released abstract with two later ones, final DEFs with and without spare cells, and a small top GDS with three later
ones that change metal alone, hierarchy alone and base layers."""

import hashlib
import sys
from pathlib import Path

import klayout.db as db

case = Path(sys.argv[1])
case.mkdir(parents=True, exist_ok=True)

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL2_TEXT = (10, 25)
VIA1 = (19, 0)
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

# timing models of three corners, the fast one with the slow clock-to-output at one pin and without another pin
def corner_model(name, delays):
    text = f"library ({name}) {{\n  time_unit : \"1ns\";\n  cell (lbist_engine) {{\n"
    for pin, delay in delays.items():
        text += f'    pin("{pin}") {{\n      direction : output;\n      timing() {{\n        related_pin : "clk";\n'
        text += "        timing_type : rising_edge;\n"
        for table in ("cell_rise", "cell_fall"):
            text += f'        {table}(template_1) {{\n values("{delay:.4f},{delay + 0.4:.4f}",\\\n'
            text += f' "{delay + 0.1:.4f},{delay + 0.5:.4f}");\n        }}\n'
        text += "      }\n    }\n"
    return text + "  }\n}\n"


(case / "corner_slow.lib").write_text(corner_model("lbist_engine_slow", {"ctl_busy": 1.8641, "ctl_done": 1.9}))
(case / "corner_typ.lib").write_text(corner_model("lbist_engine_typ", {"ctl_busy": 1.15, "ctl_done": 1.2}))
(case / "corner_fast.lib").write_text(corner_model("lbist_engine_fast", {"ctl_busy": 1.8641}))

# an abstract of a release in its hand-off folder, a later one with other obstructions and antenna figures, and one
# with a pin moved, a pin lost and a supply pin on another layer
ABSTRACT = """VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lbist_top
  FOREIGN lbist_top 0 0 ;
  CLASS BLOCK ;
  SIZE 2820 BY 2020 ;
  PIN dft_scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA {antenna} LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 {low} 0.72 {high} ;
    END
  END dft_scan_en
{extra}  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER {supply} ;
        RECT  1408 0 1412 4 ;
    END
  END VDDA
  OBS
    LAYER Metal1 ;
     RECT  0 0 2820 {obstruction} ;
  END
END lbist_top

END LIBRARY
"""
RESET_PIN = """  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1005.8 0.72 1006 ;
    END
  END rst_n
"""
release = case / "abstract" / "lbist_top"
release.mkdir(parents=True, exist_ok=True)
lef = release / "lbist_top.lef"
lef.write_text(ABSTRACT.format(antenna="0.1092", low="787.4", high="787.6", extra=RESET_PIN, supply="TopMetal2",
                               obstruction="2020"))
(release / "MANIFEST.txt").write_text(f"""Manifest of the hand-off of lbist_top

run: test-handoff
commit: {"0" * 40} (clean tree)

files:
  lbist_top.lef  {lef.stat().st_size:>11d}  {hashlib.sha256(lef.read_bytes()).hexdigest()}
""")
(case / "other_obstructions.lef").write_text(ABSTRACT.format(antenna="0.2184", low="787.4", high="787.6",
                                                             extra=RESET_PIN, supply="TopMetal2", obstruction="1010"))
(case / "moved_pin.lef").write_text(ABSTRACT.format(antenna="0.1092", low="791.6", high="791.8", extra="",
                                                    supply="TopMetal1", obstruction="2020"))

# Final DEFs: one with a free spare group and a group of which a change has used a gate and a tie, one with no spare
# cell, one with spares that cannot be parsed, one with a spare input on no net and one without nets.
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lbist_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1260480 485000 ) ;
COMPONENTS {count} ;
    - _06356_ sg13g2_nand2_1 + PLACED ( 625440 98280 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 3780 ) N ;
{spares}END COMPONENTS
{nets}END DESIGN
"""
SPARES = """    - spare_g000_nand2_0 sg13g2_nand2_2 + PLACED ( 726720 49140 ) N ;
    - spare_g000_sdfrbpq_0 sg13g2_sdfrbpq_1 + SOURCE DIST
      + PLACED ( 709920 52920 ) FS ;
    - spare_g000_tielow_0 sg13g2_tielo + FIXED ( 734880 49140 ) N ;
    - spare_g000_tiehigh_0 sg13g2_tiehi + FIXED ( 736800 49140 ) N ;
    - spare_g002_nand2_0 sg13g2_nand2_2 + FIXED ( 826720 49140 ) N ;
    - spare_g002_inv_0 sg13g2_inv_2 + FIXED ( 829600 49140 ) FS ;
    - spare_g002_tielow_0 sg13g2_tielo + FIXED ( 834880 49140 ) N ;
"""
NETS = """NETS 6 ;
    - spare_g000_low_0 ( spare_g000_tielow_0 L_LO ) ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B )
      ( spare_g000_sdfrbpq_0 D ) ( spare_g000_sdfrbpq_0 SCD ) ( spare_g000_sdfrbpq_0 SCE ){clock} + USE SIGNAL
      + ROUTED Metal1 ( 734880 49140 ) ( 726720 * ) ;
    - spare_g000_high_0 ( spare_g000_tiehigh_0 L_HI ) ( spare_g000_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - spare_g002_low_0 ( spare_g002_tielow_0 L_LO ) ( spare_g002_inv_0 A ) ( spare_g002_nand2_0 B )
      ( _06356_ B ) + USE SIGNAL ;
    - done_n ( _06356_ Y ) ( spare_g002_nand2_0 A ) + USE SIGNAL ;
    - done ( spare_g002_nand2_0 Y ) ( PIN done ) + USE SIGNAL
      + ROUTED Metal2 ( 826720 49140 ) ( * 0 ) ;
    - start ( PIN start ) ( _06356_ A ) + USE SIGNAL ;
END NETS
"""
BAD_SPARES = """    - spare_g001_nand2_0 sg13g2_nand2_2 + UNPLACED ;
    - spare_7_inv_0 sg13g2_inv_2 + PLACED ( 720000 49140 ) N ;
"""
CLOCK = " ( spare_g000_sdfrbpq_0 CLK )"
(case / "spares.def").write_text(DEF.format(count=9, spares=SPARES, nets=NETS.format(clock=CLOCK)))
(case / "no_spares.def").write_text(DEF.format(count=2, spares="", nets="NETS 0 ;\nEND NETS\n"))
(case / "bad_spares.def").write_text(DEF.format(count=11, spares=SPARES + BAD_SPARES, nets=NETS.format(clock=CLOCK)))
(case / "floating_spare.def").write_text(DEF.format(count=9, spares=SPARES, nets=NETS.format(clock="")))
(case / "no_nets.def").write_text(DEF.format(count=9, spares=SPARES, nets=""))

# A base top GDS and three changed ones: one with a wire moved, a via and a pin label added, which only metal and
# via layers see, one with an instance drawn flat, whose shapes stay as they were, and one with shapes added on Activ
# in the top cell and on GatPoly inside the inverter.
def draw_top(variant):
    layout = new_layout()
    inverter = draw_inverter(layout)
    inverter.shapes(layout.layer(*ACTIV)).insert(db.DBox(0.2, 0.4, 0.76, 1.2))
    inverter.shapes(layout.layer(*GATPOLY)).insert(db.DBox(0.38, 0.2, 0.52, 3.4))
    top = layout.create_cell("lbist_top")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(2, 2))))
    if variant == "flat":
        for index in layout.layer_indexes():
            for shape in inverter.shapes(index).each():
                top.shapes(index).insert(shape.dbox.moved(6, 2))
    else:
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(6, 2))))
    metal2 = top.shapes(layout.layer(*METAL2))
    via1 = top.shapes(layout.layer(*VIA1))
    metal2.insert(db.DBox(2, 4.5, 12, 4.8) if variant == "metal" else db.DBox(2, 5.0, 12, 5.3))
    via1.insert(db.DBox(2.3, 4.5, 2.49, 4.69) if variant == "metal" else db.DBox(2.3, 5.0, 2.49, 5.19))
    if variant == "metal":
        via1.insert(db.DBox(6.3, 4.5, 6.49, 4.69))
        top.shapes(layout.layer(*METAL2_TEXT)).insert(db.DText("done", db.DTrans(db.DVector(12, 4.6))))
    if variant == "base":
        top.shapes(layout.layer(*ACTIV)).insert(db.DBox(20, 0, 21, 1))
        inverter.shapes(layout.layer(*GATPOLY)).insert(db.DBox(0.6, 0.2, 0.74, 3.4))
    layout.write(str(case / f"layers_{variant}.gds"))


for variant in ("before", "metal", "flat", "base"):
    draw_top(variant)
