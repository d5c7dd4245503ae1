include = "signoff/lbist_engine.limits.toml"
design = "designs/lbist_engine.json"

[files]
synth = "build/lbist_engine/1_synth.v"
def = "build/lbist_engine/9_final.def"
gds = "build/lbist_engine/lbist_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbist_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbist_engine.shift.sdc"]

[[inserted]]
hold = { dft_scan_en = 0 }
ports = ["dft_scan_in*", "dft_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties the scan outputs low"

# Channels and domain control on the outer edge, about 100 um from the top's retiming registers,
# and the reset, which comes across the SRAM channel from the top's reset register.
[[timing.port]]
name = ["chan_*", "dom_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan outputs end the top's chains at its west edge, with no top register after them, so the top's
# side holds its own port budget and about 1,900 um of wire.
[[timing.port]]
name = "dft_scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dft_scan_out*"
modes = ["shift"]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Record load, control, results and idle scan data on the inner edge, with up to about 700 um of
# wire from the SRAM channel.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10
