# Rehearsal of a metal-only change on the routed top: one revision bit moved to its other tie cell by the ECO stage
# (make revision-rehearsal). The RTL and bench keep their revision, so only [frozen] and the layout and deck checks
# apply, and the goals below bound the frozen check's figures.
include = "signoff/lbist_top.limits.toml"
name = "lbist_top_revision"
design = "design.json"

[vars]
build = "build"
engine_views = "$build/lbist_engine"

[files]
synth = "$build/lbist_top/1_synth.v"
def = "$build/lbist_top_revision/10_eco.def"
gds = "$build/lbist_top_revision/10_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbist_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbist_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "vt_monitor"
lef = "views/vt_monitor.lef"
lib = { slow = "views/vt_monitor_slow.lib", typical = "views/vt_monitor_typ.lib", fast = "views/vt_monitor_fast.lib" }
model = ["tb/vt_monitor_model.sv"]

[[macro]]
name = "lbist_engine"
lef = "$engine_views/lbist_engine.lef"
gds = "$engine_views/lbist_engine.gds"
lib = { slow = "$engine_views/lbist_engine_slow.lib", typical = "$engine_views/lbist_engine_typ.lib", fast = "$engine_views/lbist_engine_fast.lib" }
report = "$build/signoff/lbist_engine/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["dom0_capture_ack", "dom1_capture_ack", "dom2_capture_ack", "dom3_capture_ack"]
reason = "each domain's clock controller raises and lowers its acknowledge on a clock unrelated to clk; it passes a two-stage synchronizer in the strip beside its pin"

[[inserted]]
hold = { dft_scan_en = 0, "u_engine*/dft_scan_in*" = 0 }
ports = ["dft_scan_in*", "dft_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement, through the engines' chains; the engines' scan inputs, which the RTL takes from the scan ports and the layout from the top's chains, serve only with dft_scan_en at 1"

# The block's supply pins are its TopMetal2 straps, 4 um wide every 80 um across the die, which the chip's grid meets at
# the block's west and east edges; each strap is fed at both ends. VDDA enters at its pin on the south edge.
[power]
sources.VDD = [
  ["TopMetal2", 12.0, 93.78], ["TopMetal2", 2808.0, 93.78],
  ["TopMetal2", 12.0, 173.78], ["TopMetal2", 2808.0, 173.78],
  ["TopMetal2", 12.0, 253.78], ["TopMetal2", 2808.0, 253.78],
  ["TopMetal2", 12.0, 333.78], ["TopMetal2", 2808.0, 333.78],
  ["TopMetal2", 12.0, 413.78], ["TopMetal2", 2808.0, 413.78],
  ["TopMetal2", 12.0, 493.78], ["TopMetal2", 2808.0, 493.78],
  ["TopMetal2", 12.0, 573.78], ["TopMetal2", 2808.0, 573.78],
  ["TopMetal2", 12.0, 653.78], ["TopMetal2", 2808.0, 653.78],
  ["TopMetal2", 12.0, 733.78], ["TopMetal2", 2808.0, 733.78],
  ["TopMetal2", 12.0, 813.78], ["TopMetal2", 2808.0, 813.78],
  ["TopMetal2", 12.0, 893.78], ["TopMetal2", 2808.0, 893.78],
  ["TopMetal2", 12.0, 973.78], ["TopMetal2", 2808.0, 973.78],
  ["TopMetal2", 12.0, 1053.78], ["TopMetal2", 2808.0, 1053.78],
  ["TopMetal2", 12.0, 1133.78], ["TopMetal2", 2808.0, 1133.78],
  ["TopMetal2", 12.0, 1213.78], ["TopMetal2", 2808.0, 1213.78],
  ["TopMetal2", 12.0, 1293.78], ["TopMetal2", 2808.0, 1293.78],
  ["TopMetal2", 12.0, 1373.78], ["TopMetal2", 2808.0, 1373.78],
  ["TopMetal2", 12.0, 1453.78], ["TopMetal2", 2808.0, 1453.78],
  ["TopMetal2", 12.0, 1533.78], ["TopMetal2", 2808.0, 1533.78],
  ["TopMetal2", 12.0, 1613.78], ["TopMetal2", 2808.0, 1613.78],
  ["TopMetal2", 12.0, 1693.78], ["TopMetal2", 2808.0, 1693.78],
  ["TopMetal2", 12.0, 1773.78], ["TopMetal2", 2808.0, 1773.78],
  ["TopMetal2", 12.0, 1853.78], ["TopMetal2", 2808.0, 1853.78],
  ["TopMetal2", 12.0, 1933.78], ["TopMetal2", 2808.0, 1933.78],
  ["TopMetal2", 12.0, 2013.78], ["TopMetal2", 2808.0, 2013.78],
]
sources.VSS = [
  ["TopMetal2", 12.0, 53.78], ["TopMetal2", 2808.0, 53.78],
  ["TopMetal2", 12.0, 133.78], ["TopMetal2", 2808.0, 133.78],
  ["TopMetal2", 12.0, 213.78], ["TopMetal2", 2808.0, 213.78],
  ["TopMetal2", 12.0, 293.78], ["TopMetal2", 2808.0, 293.78],
  ["TopMetal2", 12.0, 373.78], ["TopMetal2", 2808.0, 373.78],
  ["TopMetal2", 12.0, 453.78], ["TopMetal2", 2808.0, 453.78],
  ["TopMetal2", 12.0, 533.78], ["TopMetal2", 2808.0, 533.78],
  ["TopMetal2", 12.0, 613.78], ["TopMetal2", 2808.0, 613.78],
  ["TopMetal2", 12.0, 693.78], ["TopMetal2", 2808.0, 693.78],
  ["TopMetal2", 12.0, 773.78], ["TopMetal2", 2808.0, 773.78],
  ["TopMetal2", 12.0, 853.78], ["TopMetal2", 2808.0, 853.78],
  ["TopMetal2", 12.0, 933.78], ["TopMetal2", 2808.0, 933.78],
  ["TopMetal2", 12.0, 1013.78], ["TopMetal2", 2808.0, 1013.78],
  ["TopMetal2", 12.0, 1093.78], ["TopMetal2", 2808.0, 1093.78],
  ["TopMetal2", 12.0, 1173.78], ["TopMetal2", 2808.0, 1173.78],
  ["TopMetal2", 12.0, 1253.78], ["TopMetal2", 2808.0, 1253.78],
  ["TopMetal2", 12.0, 1333.78], ["TopMetal2", 2808.0, 1333.78],
  ["TopMetal2", 12.0, 1413.78], ["TopMetal2", 2808.0, 1413.78],
  ["TopMetal2", 12.0, 1493.78], ["TopMetal2", 2808.0, 1493.78],
  ["TopMetal2", 12.0, 1573.78], ["TopMetal2", 2808.0, 1573.78],
  ["TopMetal2", 12.0, 1653.78], ["TopMetal2", 2808.0, 1653.78],
  ["TopMetal2", 12.0, 1733.78], ["TopMetal2", 2808.0, 1733.78],
  ["TopMetal2", 12.0, 1813.78], ["TopMetal2", 2808.0, 1813.78],
  ["TopMetal2", 12.0, 1893.78], ["TopMetal2", 2808.0, 1893.78],
  ["TopMetal2", 12.0, 1973.78], ["TopMetal2", 2808.0, 1973.78],
]
sources.VDDA = [["TopMetal2", 1410.0, 2.0]]

# the kit's extra DRC rules run on one core and take over an hour on this die; a release leaves them out too
[decks]
extra_rules = false

# Every cell, fill and antenna cells included, stays where the base placed it, and only metal and via layers change.
[frozen]
start = "$build/lbist_top/10_eco.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
reason = "a metal-only change keeps the base layers of the routed top"

# The change moves one gate input from the bit's tie-low net to its tie-high net, so those two nets alone are routed
# again and no cell changes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
