# Stawell-PTE lane partition, 125 MHz grade: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of one lane is 18,000 cells; the ceiling is twice that.
cells = 36000

[limits]
# The lane's share of the 1.6% drop allowed at the heaviest load.
ir_drop_pct = 0.6

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks

[[timing.clock]]
name           = ["dsp_clk"]
modes          = ["func", "mbist"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["*"]
modes          = ["scan_shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Throughput

[[goal]]
figure = "bench_lane_cycles"
max    = 36000

# Outline

# The lane outline at the 52% starting utilization, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max    = 624300
