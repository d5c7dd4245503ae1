#!/usr/bin/env python3
"""Writes a small top DEF with the faults listed in expected.txt planted in it; everything else follows the floorplan."""

import sys

UNITS = 1000


def dbu(value):
    return int(round(value * UNITS))


def pin(name, direction, layer, x, y, use="SIGNAL"):
    half_x, half_y = (100, 360) if layer in ("Metal2", "Metal4") else (360, 100)
    if layer == "TopMetal2":
        half_x, half_y = 2000, 2000
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
            f"      + PORT\n        + LAYER {layer} ( {-half_x} {-half_y} ) ( {half_x} {half_y} )\n"
            f"        + FIXED ( {dbu(x)} {dbu(y)} ) N ;\n")


components = [
    ("u_engine0", "lbist_engine", "FIXED", 9.6, 1417.92, "N"),
    ("u_engine1", "lbist_engine", "FIXED", 1429.44, 1417.92, "N"),
    ("u_engine2", "lbist_engine", "FIXED", 9.6, 117.18, "N"),
    ("u_engine3", "lbist_engine", "FIXED", 1429.44, 117.18, "FS"),
    ("u_monitor", "vt_monitor", "FIXED", 1320.0, 3.78, "N"),
    ("u_record_ram0.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FIXED", 376.32, 1166.52, "FS"),
    ("u_record_ram1.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FIXED", 1201.44, 1166.52, "FS"),
    ("u_record_ram2.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FIXED", 2025.6, 1166.52, "FS"),
    ("u_record_ram5.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FIXED", 376.32, 874.62, "FS"),
    ("u_schedule_ram.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "FIXED", 1171.2, 947.18, "FS"),
    ("u_result_ram.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "FIXED", 1598.4, 947.18, "FS"),
    ("u_record_ram3.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FIXED", 2025.6, 874.62, "FS"),
    ("u_record_ram4.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FIXED", 376.32, 661.92, "N"),
    ("u_record_ram6.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FIXED", 1201.44, 661.92, "FS"),
    ("u_record_ram7.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FIXED", 2025.6, 661.92, "N"),
    ("capture_far", "sg13g2_sdfrbpq_1", "PLACED", 380.16, 1437.48, "N"),
    ("keepout_buffer", "sg13g2_buf_2", "PLACED", 1310.4, 30.24, "N"),
    ("u_retime1.u_ack_sync.sync_q\\[0\\]", "sg13g2_sdfrbpq_1", "PLACED", 2780.16, 2007.18, "FS"),
    ("chain_flop", "sg13g2_sdfrbpq_1", "PLACED", 2760.0, 2007.18, "FS"),
    ("enable_gate", "sg13g2_nor2_1", "PLACED", 2740.0, 2007.18, "FS"),
    ("spare_g000_sdfrbpq_0", "sg13g2_sdfrbpq_1", "PLACED", 2740.0, 2007.18, "FS"),
    ("spare_g000_tielow_0", "sg13g2_tielo", "PLACED", 2735.2, 2007.18, "FS"),
    ("spare_g000_tiehigh_0", "sg13g2_tiehi", "PLACED", 2730.4, 2007.18, "FS"),
    ("spare_g001_sdfrbpq_0", "sg13g2_sdfrbpq_1", "PLACED", 400.32, 3.78, "N"),
    ("spare_g001_sdfrbpq_1", "sg13g2_sdfrbpq_1", "PLACED", 420.48, 3.78, "N"),
    ("spare_g001_tielow_0", "sg13g2_tielo", "PLACED", 440.64, 3.78, "N"),
    ("spare_g001_tiehigh_0", "sg13g2_tiehi", "PLACED", 445.44, 3.78, "N"),
    ("spare_g002_sdfrbpq_1", "sg13g2_sdfrbpq_1", "PLACED", 460.8, 3.78, "N"),
    ("spare_g002_tielow_0", "sg13g2_tielo", "PLACED", 480.96, 3.78, "N"),
    ("spare_g003_sdfrbpq", "sg13g2_sdfrbpq_1", "PLACED", 500.16, 3.78, "N"),
    ("spare_g003_tielow_0", "sg13g2_tielo", "PLACED", 520.32, 3.78, "N"),
    ("spare_g003_tiehigh_0", "sg13g2_tiehi", "PLACED", 525.12, 3.78, "N"),
]

pins = []
# domain 1 with the pins of channel 3 swapped
x = 1439.52
for channel in range(8):
    names = [f"dom1_chan_out[{channel}]", f"dom1_chan_in[{channel}]"]
    if channel == 3:
        names.reverse()
    for name in names:
        pins.append(pin(name, "OUTPUT" if "out" in name else "INPUT", "Metal4", x, 2019.64))
        x += 1.44
pins.append(pin("clk", "INPUT", "Metal3", 0.36, 1010.1))
pins.append(pin("dft_scan_in[4]", "INPUT", "Metal3", 0.36, 1018.5))
pins.append(pin("rst_n", "INPUT", "Metal3", 0.36, 1005.9))
pins.append(pin("dft_scan_en", "INPUT", "Metal3", 0.36, 1001.7))
pins.append(pin("VDDA", "INOUT", "TopMetal2", 1410.0, 2.0, use="POWER"))

# chain 4 leaves the synchronizer's first stage for another flop, and then passes a spare flop
nets = [
    "    - dft_scan_in[4] ( PIN dft_scan_in[4] ) ( u_retime1.u_ack_sync.sync_q\\[0\\] SCD ) + USE SIGNAL ;\n",
    "    - sync_first ( u_retime1.u_ack_sync.sync_q\\[0\\] Q ) ( chain_flop SCD ) + USE SIGNAL ;\n",
    "    - chain_spare ( chain_flop Q ) ( spare_g000_sdfrbpq_0 SCD ) + USE SIGNAL ;\n",
    "    - chain_next ( spare_g000_sdfrbpq_0 Q ) ( u_engine1 dft_scan_in[0] ) + USE SIGNAL ;\n",
    "    - capture_net ( u_record_ram0.u_macro A_DOUT[0] ) ( capture_far D ) + USE SIGNAL ;\n",
    "    - top_route ( PIN dom1_chan_out[0] ) ( capture_far Q ) + USE SIGNAL\n"
    "      + ROUTED TopMetal2 ( 1439520 2019640 ) ( 1439520 1500000 ) ;\n",
]

# spare flops: one clocked, one on the scan enable, one reset from another group's tie, and a scan flop named like a
# spare, which is no spare and so must be on a chain
nets += [
    "    - spare_g000_low_0 ( spare_g000_tielow_0 L_LO ) ( spare_g000_sdfrbpq_0 CLK ) ( spare_g000_sdfrbpq_0 D )"
    " ( spare_g000_sdfrbpq_0 SCE ) + USE SIGNAL ;\n",
    "    - spare_g000_high_0 ( spare_g000_tiehigh_0 L_HI ) ( spare_g000_sdfrbpq_0 RESET_B ) + USE SIGNAL ;\n",
    "    - clk ( PIN clk ) ( spare_g001_sdfrbpq_0 CLK ) + USE CLOCK ;\n",
    "    - dft_scan_en ( PIN dft_scan_en ) ( spare_g001_sdfrbpq_1 SCE ) ( enable_gate A ) + USE SIGNAL ;\n",
    "    - enable_logic ( enable_gate Y ) ( chain_flop D ) + USE SIGNAL ;\n",
    "    - spare_g001_low_0 ( spare_g001_tielow_0 L_LO ) ( spare_g001_sdfrbpq_0 D ) ( spare_g001_sdfrbpq_0 SCD )"
    " ( spare_g001_sdfrbpq_0 SCE ) ( spare_g001_sdfrbpq_1 CLK ) ( spare_g001_sdfrbpq_1 D ) ( spare_g001_sdfrbpq_1 SCD )"
    " + USE SIGNAL ;\n",
    "    - spare_g001_high_0 ( spare_g001_tiehigh_0 L_HI ) ( spare_g001_sdfrbpq_0 RESET_B )"
    " ( spare_g001_sdfrbpq_1 RESET_B ) ( spare_g002_sdfrbpq_1 RESET_B ) + USE SIGNAL ;\n",
    "    - spare_g002_low_0 ( spare_g002_tielow_0 L_LO ) ( spare_g002_sdfrbpq_1 CLK ) ( spare_g002_sdfrbpq_1 D )"
    " ( spare_g002_sdfrbpq_1 SCD ) ( spare_g002_sdfrbpq_1 SCE ) + USE SIGNAL ;\n",
    "    - spare_g003_low_0 ( spare_g003_tielow_0 L_LO ) ( spare_g003_sdfrbpq CLK ) ( spare_g003_sdfrbpq D )"
    " ( spare_g003_sdfrbpq SCD ) ( spare_g003_sdfrbpq SCE ) + USE SIGNAL ;\n",
    "    - spare_g003_high_0 ( spare_g003_tiehigh_0 L_HI ) ( spare_g003_sdfrbpq RESET_B ) + USE SIGNAL ;\n",
]

monitor = (1320.0, 3.78, 1500.0, 63.78)
blockages = [f"    - LAYER {layer} RECT ( {dbu(monitor[0])} {dbu(monitor[1])} ) ( {dbu(monitor[2])} {dbu(monitor[3])} ) ;\n"
             for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")]

special = [
    "    - VDDA ( PIN VDDA ) ( u_monitor VDDA ) + USE POWER\n"
    "      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 1410000 0 ) ( 1410000 15780 ) ;\n",
    "    - VDD ( PIN VDD ) + USE POWER\n"
    "      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 9600 500000 ) ( 2810400 500000 ) ;\n",
    "    - VSS ( PIN VSS ) + USE GROUND\n"
    "      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 9600 508000 ) ( 2810400 508000 ) ;\n",
]

out = sys.stdout
out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN lbist_top ;\nUNITS DISTANCE MICRONS 1000 ;\n")
out.write("DIEAREA ( 0 0 ) ( 2820000 2020000 ) ;\n")
out.write("ROW ROW_0 CoreSite 9600 3780 N DO 5835 BY 1 STEP 480 0 ;\n")
out.write("ROW ROW_1 CoreSite 9600 2010960 FS DO 5835 BY 1 STEP 480 0 ;\n")
out.write(f"COMPONENTS {len(components)} ;\n")
for name, master, status, cx, cy, orient in components:
    out.write(f"    - {name} {master} + {status} ( {dbu(cx)} {dbu(cy)} ) {orient} ;\n")
out.write(f"END COMPONENTS\nPINS {len(pins)} ;\n{''.join(pins)}END PINS\n")
out.write(f"BLOCKAGES {len(blockages)} ;\n{''.join(blockages)}END BLOCKAGES\n")
out.write(f"SPECIALNETS {len(special)} ;\n{''.join(special)}END SPECIALNETS\n")
out.write(f"NETS {len(nets)} ;\n{''.join(nets)}END NETS\nEND DESIGN\n")
