#!/usr/bin/env python3
"""Writes a top DEF and an engine DEF with the blocks in their bands, a few cells in each placement area, spare groups
and the revision's tie cells, the engine's abstract, and the spare settings and spare stage's table of both levels.
Planted faults: the north engines stand 60 um apart. At the top the north channel west of the spare keep-out holds no
spare group, so sites on both sides of its west end are out of reach, no group stands at the keep-out's listed place, a
spare of another group stands in the keep-out, an unused revision tie stands far from the register, a used one stands
apart from its load, an unused one has a load, both ties of a revision bit drive its net and the spare area is far over
its share. The top's congestion report marks a gcell under one group and holds an entry without a box, and the top has
no clock tree. In the engine the mix has a weak buffer, a spare is missing, one is sized, the ties of one group drive
nine inputs, a spare input is on another group's tie net, a spare flop is stitched into logic, a group has lost its
tie-high cell and the table's last group is not in the layout. Every engine group but one has a clock leaf with room
beside it. The last group of the third row has only a full leaf, a gated one and an inverted one nearby, so its
flops are over 150 um from a leaf with room."""

import json
import math
import sys
from pathlib import Path

UNITS = 1000
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
ENGINE = (1260.48, 485.0)
RECORD = "RM_IHPSG13_1P_512x64_c2_bm_bist"
RECORD_SIZE = (784.48, 191.34)
TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TABLE_SIZE = (416.64, 118.78)
KEEPOUT = (1080, 1357, 1400, 1418)

WIDTHS = {"sg13g2_inv_2": 1.92, "sg13g2_buf_8": 6.24, "sg13g2_buf_4": 3.84, "sg13g2_nand2_2": 2.88,
          "sg13g2_nand2_1": 1.92, "sg13g2_nor2_2": 2.88, "sg13g2_and2_2": 2.88, "sg13g2_or2_2": 2.88,
          "sg13g2_a21oi_1": 2.4, "sg13g2_o21ai_1": 2.4, "sg13g2_xor2_1": 3.84, "sg13g2_mux2_2": 5.28,
          "sg13g2_sdfrbpq_1": 16.8, "sg13g2_sdfrbp_2": 19.2, "sg13g2_fill_8": 3.84, "sg13g2_tielo": 1.92,
          "sg13g2_tiehi": 1.92, "sg13g2_dfrbp_1": 13.92, "sg13g2_slgcp_1": 8.16}
INPUTS = {"sg13g2_inv_2": "A", "sg13g2_buf_8": "A", "sg13g2_buf_4": "A", "sg13g2_nand2_2": "A B",
          "sg13g2_nand2_1": "A B", "sg13g2_nor2_2": "A B", "sg13g2_and2_2": "A B", "sg13g2_or2_2": "A B",
          "sg13g2_a21oi_1": "A1 A2 B1", "sg13g2_o21ai_1": "A1 A2 B1", "sg13g2_xor2_1": "A B", "sg13g2_mux2_2": "A0 A1 S",
          "sg13g2_sdfrbpq_1": "CLK D SCD SCE RESET_B"}
TOP_MIX = {"sg13g2_inv_2": 2, "sg13g2_buf_8": 1, "sg13g2_nand2_2": 1, "sg13g2_nor2_2": 1, "sg13g2_and2_2": 1,
           "sg13g2_or2_2": 1, "sg13g2_a21oi_1": 1, "sg13g2_xor2_1": 1, "sg13g2_mux2_2": 1, "sg13g2_sdfrbpq_1": 1}
ENGINE_MIX = {"sg13g2_inv_2": 2, "sg13g2_buf_4": 1, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2, "sg13g2_and2_2": 1,
              "sg13g2_or2_2": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_xor2_1": 2, "sg13g2_mux2_2": 1,
              "sg13g2_sdfrbpq_1": 2}


def dbu(value):
    return round(value * UNITS)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(path, design, die, core, components, nets):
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
        lines.append(f"    - {escape(name)} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        connections = " ".join(f"( {escape(instance)} {pin} )" for instance, pin in pins)
        lines.append(f"    - {escape(name)} {connections} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def cells(prefix, count, x, y, master="sg13g2_buf_1", step=2.4):
    return [(f"{prefix}_{index}", master, x + step * index, y, "N", "PLACED") for index in range(count)]


def on_row(y):
    return ROW_HEIGHT * max(1, round(y / ROW_HEIGHT))


def spare_group(group, x, y, mix, fanout=8):
    """Cells of one group in three rows from (x, y), with tie cells of its own for every input."""
    members, loads = [], []
    for master, count in mix.items():
        role = master.removeprefix("sg13g2_").rsplit("_", 1)[0]
        for index in range(count):
            members.append((f"spare_{group}_{role}_{index}", master))
            loads += [(members[-1][0], pin) for pin in INPUTS[master].split()]
    nets = {}
    for kind, master, output in (("low", "sg13g2_tielo", "L_LO"), ("high", "sg13g2_tiehi", "L_HI")):
        tied = [load for load in loads if (load[1] == "RESET_B") == (kind == "high")]
        for index in range(math.ceil(len(tied) / fanout)):
            tie = f"spare_{group}_tie{kind}_{index}"
            members.append((tie, master))
            nets[f"spare_{group}_{kind}_{index}"] = [(tie, output)] + tied[fanout * index:fanout * (index + 1)]
    filled = [0.0] * 3
    components = []
    for name, master in members:
        row = filled.index(min(filled))
        components.append((name, master, x + filled[row], on_row(y) + row * ROW_HEIGHT, "N", "PLACED"))
        filled[row] += WIDTHS[master]
    return components, nets


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def top_anchors(core, blocks, keepout, pitch=20.0, reach=125.0):
    """A group at the keep-out's east end, then one at every sample point that no group yet reaches. The north channel
    west of the keep-out is left without groups, so that its sites next to the segment are too far."""
    anchors = [(keepout[2] + 5.0, 1375.0)]
    empty = (880.0, keepout[1] - 15.0, keepout[2] + 60.0, keepout[3] + 60.0)
    for row in range(int((core[3] - core[1]) / pitch)):
        for column in range(int((core[2] - core[0]) / pitch)):
            x, y = core[0] + 5.0 + column * pitch, core[1] + 2.0 + row * pitch
            if any(inside(x, y, box) for box in blocks + [empty]):
                continue
            if all(math.hypot(x - ax, y - ay) > reach for ax, ay in anchors):
                anchors.append((x, y))
    return anchors


def revision(components, nets, value, centre):
    """The host bridge's return data bits 7:0 around a centre, each bit's read gate under its flop and the bit's two
    tie cells beside the gate."""
    for bit in range(8):
        x, y = centre[0] - 16.0 + 4.0 * bit, on_row(centre[1]) + (bit % 2) * ROW_HEIGHT
        components.append((f"u_host_bridge.return_data_q[{bit}]$_DFF_P_", "sg13g2_sdfrbpq_1", x, y, "N", "PLACED"))
        gate = f"u_registers.g_read[{bit}]"
        components.append((gate, "sg13g2_buf_1", x, on_row(centre[1]) - ROW_HEIGHT, "N", "PLACED"))
        for row, side, master, output in ((2, "high", "sg13g2_tiehi", "L_HI"), (3, "low", "sg13g2_tielo", "L_LO")):
            tie = f"u_registers.u_revision.g_bit[{bit}].u_{side}"
            components.append((tie, master, x, on_row(centre[1]) - row * ROW_HEIGHT, "N", "PLACED"))
            if (value >> bit & 1) == (side == "high"):
                nets[f"u_registers.u_revision.revision[{bit}]"] = [(tie, output), (gate, "A")]
            else:
                nets[f"u_registers.u_revision.unused_{side}_{bit}"] = [(tie, output)]


def clock_tree(origins):
    """A root buffer on the clock port and a leaf of three registers below each group origin, then, beside the last
    group, a full leaf, a gated one and an inverted one. The leaf of the group above the last sits lower, so that the
    last group's flops are out of its reach."""
    components = [("clkbuf_root", "sg13g2_buf_4", 630.0, on_row(240.0), "N", "PLACED")]
    nets = {"clk": [("PIN", "clk"), ("clkbuf_root", "A")], "clknet_root": [("clkbuf_root", "X")]}

    def leaf(name, driver, master, x, y, count, pin="X"):
        components.append((driver, master, x, on_row(y), "N", "PLACED"))
        nets["clknet_root"].append((driver, "CLK" if master == "sg13g2_slgcp_1" else "A"))
        loads = []
        for index in range(count):
            register = f"{name}_reg_{index}"
            components.append((register, "sg13g2_dfrbp_1", x + 14.4 * (index % 4), on_row(y) - ROW_HEIGHT * (1 + index // 4),
                               "N", "PLACED"))
            loads.append((register, "CLK"))
        nets[name] = [(driver, pin)] + loads

    for number, (x, y) in enumerate(origins[:-1]):
        lowered = 6 if number == len(origins) - 6 else 0
        leaf(f"clknet_leaf_{number:03d}", f"clkbuf_leaf_{number:03d}", "sg13g2_buf_4", x, y - ROW_HEIGHT * (1 + lowered), 3)
    x, y = origins[-1]
    leaf("clknet_leaf_full", "clkbuf_leaf_full", "sg13g2_buf_4", x, y - ROW_HEIGHT, 8)
    leaf("gated_clock", "clock_gate", "sg13g2_slgcp_1", x + 60.0, y, 2, "GCLK")
    leaf("inverted_clock", "clkinv_leaf", "sg13g2_inv_2", x + 60.0, y + 4 * ROW_HEIGHT, 2, "Y")
    return components, nets


def write_congestion(path, components):
    """A marked gcell over the first spare group's corner, one over an SRAM and a violation without its box."""
    first = [(x, y) for name, master, x, y, orient, status in components if name.startswith("spare_g000_")]
    x0, y0 = min(x for x, y in first), min(y for x, y in first)
    entries = [("Horizontal", (x0 - 2.0, y0 - 2.0, x0 + 5.2, y0 + 5.2)), ("Vertical", (500.0, 700.0, 507.2, 707.2))]
    lines = []
    for kind, box in entries:
        lines += [f"violation type: {kind} congestion", "\tsrcs: net:net1 net:net2",
                  "\tcomment: capacity:3 usage:4 congestion:1",
                  f"\tbbox = ({box[0]:.4f}, {box[1]:.4f}) - ({box[2]:.4f}, {box[3]:.4f}) on Layer -"]
    lines += ["violation type: Horizontal congestion", "\tsrcs: net:net3", "\tcomment: capacity:3 usage:4 congestion:1"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(path, components, nets):
    """The spare stage's table: its cells, then its tie nets and their loads."""
    lines = [f"cell,{name},{master},{x:.2f},{y:.2f},{name.split('_')[1]}"
             for name, master, x, y, orient, status in components if name.startswith("spare_")]
    for net, pins in nets.items():
        if net.startswith("spare_"):
            lines.append(f"net,{net},{pins[0][0]},{pins[0][1]}")
            lines += [f"load,{net},{instance},{pin}" for instance, pin in pins[1:]]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "lbist_engine.lef").write_text(
        f"VERSION 5.8 ;\nMACRO lbist_engine\n  CLASS BLOCK ;\n  SIZE {ENGINE[0]} BY {ENGINE[1]} ;\nEND lbist_engine\n"
        "END LIBRARY\n")
    for level, settings in (("top", {"mix": TOP_MIX, "keepout": [KEEPOUT], "keepout_groups": [[1240, 1408]]}),
                            ("engine", {"mix": ENGINE_MIX, "keepout": []})):
        (folder / f"{level}_spares.json").write_text(json.dumps(settings, indent=2) + "\n")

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
    sizes = {"lbist_engine": ENGINE, "vt_monitor": (180.0, 60.0), RECORD: RECORD_SIZE, TABLE: TABLE_SIZE}
    blocks = [(x, y, x + sizes[master][0], y + sizes[master][1]) for name, master, x, y, orient, status in top]
    top += cells("strip_s", 50, 20.16, 41.58) + cells("strip_n", 50, 20.16, 1950.48)
    top += cells("channel_s", 20, 400.32, 616.14) + cells("channel_c", 20, 400.32, 1100.82)
    top += cells("channel_n", 20, 400.32, 1375.92) + cells("west", 20, 20.16, 899.64)

    # top spares: no group at the keep-out's listed place, a spare of another group in the keep-out, an unused
    # revision tie standing apart, a used one apart from its load, an unused one with a load and both ties of a bit
    # driving its net
    nets = {}
    core = (9.6, 3.78, 2810.4, 2016.0)
    for number, (x, y) in enumerate(top_anchors(core, blocks, KEEPOUT)):
        components, group_nets = spare_group(f"g{number:03d}", x, y, TOP_MIX)
        top += components
        nets.update(group_nets)
    write_table(folder / "top_spares.csv", top, nets)
    revision(top, nets, 0x01, (560.0, 1120.0))
    moved = {"u_registers.u_revision.g_bit[3].u_high": (60.0, 0.0), "u_registers.g_read[5]": (12.0, 0.0),
             "spare_g010_inv_1": None}
    for index, (name, master, x, y, orient, status) in enumerate(top):
        if name in moved:
            x, y = (x + moved[name][0], y + moved[name][1]) if moved[name] else (1240.32, 1394.82)
            top[index] = (name, master, x, y, orient, status)
    nets["u_registers.u_revision.unused_high_2"].append(("channel_n_0", "A"))
    del nets["u_registers.u_revision.unused_high_6"]
    nets["u_registers.u_revision.revision[6]"].append(("u_registers.u_revision.g_bit[6].u_high", "L_HI"))
    write_def(folder / "lbist_top.def", "lbist_top", (2820.0, 2020.0), core, top, nets)
    write_congestion(folder / "top_congestion.rpt", top)

    # engine spares: five columns of three groups, with 38 rows of flops and 75 of fill, so that the spare share is in
    # range only without the fill
    engine = cells("engine", 100, 4.8, 200.34)
    nets = {}
    group_rows = (20, 62, 104)
    origins = [(110.4 + 250.08 * column, 3.78 * (row + 1)) for row in group_rows for column in range(5)]
    for number, (x, y) in enumerate(origins):
        components, group_nets = spare_group(f"g{number:03d}", x, y, ENGINE_MIX, fanout=9 if number == 6 else 8)
        engine += components
        nets.update(group_nets)
    tree, tree_nets = clock_tree(origins)
    engine += tree
    nets.update(tree_nets)
    last, _ = spare_group("g015", 1110.48, 3.78 * 83, ENGINE_MIX)
    write_table(folder / "engine_spares.csv", engine + last, nets)
    taken = {row + offset for row in group_rows for offset in range(3)} | {52}
    for index, row in enumerate([row for row in range(126) if row not in taken][:38 + 75]):
        master, count = ("sg13g2_sdfrbp_2", 65) if index < 38 else ("sg13g2_fill_8", 325)
        engine += cells(f"row{row}", count, 4.8, 3.78 * (row + 1), master, WIDTHS[master])

    # a missing spare, a sized spare, ties driving nine inputs, an input on another group's tie net, a flop stitched
    # into logic, a group without its tie-high cell and the table's last group not placed
    engine = [cell for cell in engine if cell[0] not in ("spare_g001_xor2_1", "spare_g007_tiehigh_0")]
    engine = [(name, "sg13g2_nand2_1" if name == "spare_g002_nand2_1" else master, *place)
              for name, master, *place in engine]
    unplugged = {("spare_g001_xor2_1", "A"), ("spare_g001_xor2_1", "B"), ("spare_g003_nor2_0", "B"),
                 ("spare_g005_sdfrbpq_0", "SCD"), ("spare_g007_tiehigh_0", "L_HI")}
    nets = {net: [pin for pin in pins if pin not in unplugged] for net, pins in nets.items()}
    nets["spare_g004_high_0"].append(("spare_g003_nor2_0", "B"))
    nets["scan_in"] = [("row0_0", "Q"), ("spare_g005_sdfrbpq_0", "SCD")]
    nets["scan_out"] = [("spare_g005_sdfrbpq_0", "Q"), ("row0_1", "SCD")]
    write_def(folder / "lbist_engine.def", "lbist_engine", ENGINE, (4.8, 3.78, 1255.68, 480.06), engine, nets)


if __name__ == "__main__":
    main()
