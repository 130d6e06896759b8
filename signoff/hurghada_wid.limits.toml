# hurghada_wid.limits.toml: the specification's sign-off limits for Hurghada-WID

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 32,000 placed cells. This ceiling is twice that,
# because synthesis settings alone move the count by half.
cells = 64000

[limits]
# Static drop is 2% per rail at 1.25 times peak power. Drop is linear in the
# current, so the run, which measures at peak power, is held to 2 / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks by mode; the first entry that matches a clock and mode binds.
[[timing.clock]]
name           = ["pix_clk"]
modes          = ["func"]
period_ns      = 8.585
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

# Scan shift and capture at 25 MHz on both clock ports
[[timing.clock]]
name           = ["*"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets in functional mode
[[timing.port]]
name      = ["pix_t*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["rec_t*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["ring_sdi", "ring_sdo", "ring_shift", "ring_capture", "ring_update"]
modes     = ["func"]
input_ns  = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Tester budgets in the scan modes: a quarter of the 40 ns period
[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "sg13g2_buf_4"
load_ff    = 10

# Drivers and loads of the remaining ports (resets, scan controls)
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# Throughput: mean cycles per 4,096-pixel line in the workload, with beats
# offered every cycle and a 32-cycle gap between lines (56 kHz at 116.48 MHz)
[[goal]]
figure = "bench_line_cycles"
max    = 2080

# Peak activity: the workload at full line rate on a defect-dense web, with
# half of the pixels above the low threshold (FIGURE low_share_pct, percent
# of the pixels on the workload's classified lines)
[[goal]]
figure = "bench_low_share_pct"
min    = 50

# Outline at RTL freeze: the notched die that 53% starting utilization
# gives, 2725.44 x 1950.48 um over its bounding box
[[goal]]
figure = "die_area_um2"
max    = 5316000
