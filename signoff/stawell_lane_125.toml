# ============================================================================
# stawell_lane_125.toml : sign-off configuration of the lane partition, 125 MHz grade
# ============================================================================

include = ["signoff/stawell_lane_125.limits.toml", "signoff/stawell_lane_common.toml"]
design  = "designs/stawell_lane_125.json"

# ============================================================================
# Modes
# ============================================================================

# Every mode reads the constraints of the 125 MHz grade; scan shift keeps
# its 20 MHz clocks in both grades.

[[mode]]
name = "func"
sdc  = ["constraints/stawell_lane.sdc"]
vars = { DSP_GRADE = "125" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/stawell_lane.sdc"]
vars = { DSP_GRADE = "125" }

[[mode]]
name = "mbist"
sdc  = ["constraints/stawell_lane.sdc"]
vars = { DSP_GRADE = "125" }
