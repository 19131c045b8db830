include = "signoff/xcor_slice.limits.toml"
design = "designs/xcor_slice.json"

[files]
synth = "build/xcor_slice/synth/xcor_slice.v"
def = "build/xcor_slice/final.def"
gds = "build/xcor_slice/final.gds"

# Modes share one constraints file, which reads the mode's name
[[mode]]
name = "func"
sdc = ["constraints/xcor_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_slice.sdc"]

# Port budgets: every port is registered on clk_core, and the top gets 60% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole test, and at 0 in functional use"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow; the RTL declares the ports and ties scan_out low"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the clk_core tree to the clk_acc branch"
