# =============================================================================
# granby_dve.limits.toml          targets of the granby-dve specification
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size is about 88,000 cells, the synthesized full RTL with the
# CORDIC at its smallest accepted count of 10 iterations (nineteen 16x16
# multipliers and no full-adder cell in the kit); this is the ceiling at
# twice that.
cells = 176000

# Static drop of 2% per rail at 1.25 times peak power is 1.6% at peak power.
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1.
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Core clock, 142 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.042
uncertainty_ns = [0.05, 0.212]

# Fabric clock, 71 MHz, asynchronous to the core clock
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 14.084
uncertainty_ns = [0.05, 0.423]

# Scan shift, 25 MHz on both clock inputs
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# -----------------------------------------------------------------------------
# Port budgets, functional mode
# -----------------------------------------------------------------------------

# Fill port to the adjacent frame-store controller
[[timing.port]]
name      = ["fill_req_*", "fill_rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Raster coordinates in
[[timing.port]]
name      = ["rin_*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Pixel and key out
[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

# AHB-Lite slave on the fabric clock; the release of hresetn is timed
# against hclk with the same budget
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Fourteen 256x32 two-port macros of 96,266 um2 each
[[goal]]
figure = "macro_area_um2"
min    = 1347000

# Pixels per clock over the worst 1080p60 line of the sustained workload
[[goal]]
figure = "bench_line_throughput"
min    = 0.92

# Coordinate in to pixel out with every texel a hit
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 44

# Outline at RTL freeze: the die box whose L holds the placed cells and
# macros at 53% utilization (core 2356.80 x 2948.40 um, die 2366.40 x
# 2963.52 um)
[[goal]]
figure = "die_area_um2"
max    = 7012874
