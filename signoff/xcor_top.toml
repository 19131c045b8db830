include = ["signoff/xcor_top.limits.toml", "signoff/xcor_top.feeds.toml"]
design = "design.json"

# The die is 9.7 mm2 and every tool's time-out is doubled
patience = 2

[files]
synth = "build/xcor_top/synth/xcor_top.v"
def = "build/xcor_top/final.def"
gds = "build/xcor_top/final.gds"

# Modes share one constraints file, which reads the mode's name
[[mode]]
name = "func"
sdc = ["constraints/xcor_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_top.sdc"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports, unused in functional mode
# Nothing samples scan_out in functional mode, so it only has to settle within the core period, less a
# tenth kept outside.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 10.0]

# Every clocked port in shift mode, against the tester's scan_clk
# The tester changes its inputs from a tenth of the period on and samples outputs at 40% of it.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [10.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The slice, hardened once and placed four times
[[macro]]
name = "xcor_slice"
lef = "build/xcor_slice/views/xcor_slice.lef"
gds = "build/xcor_slice/final.gds"
lib = { slow = "build/xcor_slice/views/xcor_slice_slow.lib", typical = "build/xcor_slice/views/xcor_slice_typ.lib", fast = "build/xcor_slice/views/xcor_slice_fast.lib" }

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the controller's request is asynchronous and passes a two-flop synchronizer into clk_core"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_write", "reg_wdata"]
reason = "held by the four-phase handshake and sampled four core cycles after the synchronized request"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer on clk_core"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole test, and at 0 in functional use"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow; the RTL declares the ports and ties scan_out low, and each slice chain is entered from a top segment that the layout stitches, so the slices' scan inputs are rewired and matter only with scan_en high"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a top scan chain passes from clk_core to the clk_smp branch, or from either into a slice's branch"

# Unused state codes
[[coverage.exclude]]
module = "xcor_reg_port"
text = ["default: begin"]
reason = "the port's state has six of eight codes, and no input sequence leads from reset to the other two"

[[coverage.exclude]]
module = "xcor_sequencer"
text = ["default: begin"]
reason = "the window state has three of four codes, and no input sequence leads from reset to the fourth"

# The kit's extra DRC rules take over an hour on a die of this size, and the release leaves them out of a
# block over 10,000 cells; the main rules run in full. The slice's own sign-off runs the extra rules.
[decks]
extra_rules = false
