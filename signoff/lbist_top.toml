include = "signoff/lbist_top.limits.toml"
design = "design.json"

[vars]
engine_views = "build/lbist_engine"

[files]
synth = "build/lbist_top/1_synth.v"
def = "build/lbist_top/5_place.def"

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

[[crossing]]
scheme = "synchroniser"
from = ["dom0_capture_ack", "dom1_capture_ack", "dom2_capture_ack", "dom3_capture_ack"]
reason = "each domain's clock controller raises and lowers its acknowledge on a clock unrelated to clk; it passes a two-stage synchronizer in the strip beside its pin"

[[inserted]]
hold = { dft_scan_en = 0 }
ports = ["dft_scan_in*", "dft_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement, through the engines' chains"
