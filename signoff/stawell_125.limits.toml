# Stawell-PTE top level, 125 MHz grade: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the top's own logic is 15,000 cells; the ceiling is twice that.
cells = 30000

[limits]
# 2% at 1.25 times the heaviest load is 1.6% at that load, shared 1.0% top and 0.6% lane.
ir_drop_pct = 1.0

[routing]
top_layer        = "TopMetal2"
top_supply_layer = "TopMetal2"

# Clocks

[[timing.clock]]
name           = ["dsp_clk"]
modes          = ["func", "lanes_off", "mbist"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func", "lanes_off", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["*"]
modes          = ["scan_shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func", "lanes_off", "mbist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["m_est_*"]
modes     = ["func", "lanes_off", "mbist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["func", "lanes_off", "mbist"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test pins outside shift, and every port in shift, get 20% of their clock's period.
[[timing.port]]
name       = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes      = ["func", "lanes_off", "mbist"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name       = ["*"]
modes      = ["scan_shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Neighbouring blocks drive and load every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 15

# Throughput

[[goal]]
figure = "bench_burst_interval_cycles"
max    = 9000

# Outline

# The die that the lanes' 52% starting utilization gives, fixed at RTL freeze:
# 5,439.84 x 1,005.48 um.
[[goal]]
figure = "die_area_um2"
max    = 5470000
