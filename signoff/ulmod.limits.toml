# Athlone-ULMOD sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# The specification estimates about 33,000 cells as placed. The frozen
# synthesis at two IFFT lanes has about 73,000, the corrected planned size.
# The ceiling, 1.5 times this setting, is 99,000 synthesized cells.
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 9.30
uncertainty_ns = [0.05, 0.279]

[[timing.clock]]
name           = "clk_sample"
modes          = ["func"]
period_ns      = 32.55
uncertainty_ns = [0.05, 0.977]

# Clocks, scan shift

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Drivers and loads at every port

[[timing.port]]
name    = ["clk_core", "clk_sample"]
driver  = "sg13g2_buf_8"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 20

# Port budgets, functional mode

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "sf_strobe"
modes     = ["func"]
input_ns  = [0.0, 4.9]

[[timing.port]]
name      = "err_*"
modes     = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "fe_*"
modes     = ["func"]
output_ns = [0.0, 14.6]

# Throughput of the sustained workload

[[goal]]
figure = "bench_cycles_per_sample"
max    = 3.5

# Outline fixed at RTL freeze: 2313.60 x 1542.24 um die, 1.5:1, 53% starting
# utilization of the core less the macro footprints

[[goal]]
figure = "die_area_um2"
min    = 3567000
max    = 3569300

# Workload power, from release 1.1: the whole of each stepping's sustained
# workload run, which sign-off finds by its name (stepping A test=workload,
# stepping B test=stepping_b_workload), with no window

[[goal]]
figure = "power_mw"
max    = 70.0
