# Foothill-XCOR correlator slice: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size 18,500 cells; ceiling twice that
cells = 37000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.17]

[[timing.clock]]
name = "clk_acc"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.34]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.69]
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at RTL freeze: 960 x 1,999.62 um, 52% standard-cell utilization
[[goal]]
figure = "die_area_um2"
max = 1919640
