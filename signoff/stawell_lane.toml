# ============================================================================
# stawell_lane.toml : sign-off configuration of the lane partition, 115 MHz grade
# ============================================================================

include = ["signoff/stawell_lane.limits.toml", "signoff/stawell_lane_common.toml"]
design  = "designs/stawell_lane.json"

# ============================================================================
# Modes
# ============================================================================

# Every mode reads the constraints of the 115 MHz grade; scan shift keeps
# its 20 MHz clocks in both grades.

[[mode]]
name = "func"
sdc  = ["constraints/stawell_lane.sdc"]
vars = { DSP_GRADE = "115" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/stawell_lane.sdc"]
vars = { DSP_GRADE = "115" }

[[mode]]
name = "mbist"
sdc  = ["constraints/stawell_lane.sdc"]
vars = { DSP_GRADE = "115" }
