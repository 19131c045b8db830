# Foothill-XCOR top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic 15,000 cells; ceiling twice that
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 20.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.17]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.69]

[[timing.clock]]
name = "clk_acc"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.34]
optional = true

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west pulse sync: launched one core cycle after the neighbor's sample edge
[[timing.port]]
name = "smp_sync"
modes = ["func"]
input_ns = [6.0, 10.3]

# west sample bus
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 10.3]

# east beam stream
[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 9.1]

# east frame port
[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 11.4]
output_ns = [0.0, 11.4]

# throughput of the sustained workload
[[goal]]
figure = "bench_lags"
min = 6
max = 8

[[goal]]
figure = "lag_product_rate"
value = "bench_lag_products_per_set / (16 * bench_lags)"
min = 1.0

# beam stream latency, west pins to east pins
[[goal]]
figure = "bench_beam_latency_periods"
max = 5

# outline at RTL freeze: 4,400 x 2,199.62 um, four slices in a row with 40 um channels
[[goal]]
figure = "die_area_um2"
max = 9678400
