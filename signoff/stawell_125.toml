# ============================================================================
# stawell_125.toml : sign-off configuration of the top level, 125 MHz grade
# ============================================================================

include = ["signoff/stawell_125.limits.toml", "signoff/stawell_common.toml"]
design  = "designs/stawell_125.json"

# ============================================================================
# Modes
# ============================================================================

# Every mode reads the constraints of the 125 MHz grade; scan shift keeps
# its 20 MHz clocks in both grades.

[[mode]]
name = "func"
sdc  = ["constraints/stawell.sdc"]
vars = { DSP_GRADE = "125" }

[[mode]]
name = "lanes_off"
sdc  = ["constraints/stawell.sdc"]
vars = { DSP_GRADE = "125" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/stawell.sdc"]
vars = { DSP_GRADE = "125" }

[[mode]]
name = "mbist"
sdc  = ["constraints/stawell.sdc"]
vars = { DSP_GRADE = "125" }

# ============================================================================
# Lane partition
# ============================================================================

# The lanes' views and GDS are those of the one lane layout; the lane's
# verdict and power are those of its sign-off at the same grade.
[[macro]]
name = "stawell_lane"
lef  = "build/stawell_lane/stawell_lane.lef"
gds  = "build/stawell_lane/final.gds"
lib  = { slow = "build/stawell_lane/stawell_lane_slow.lib", typical = "build/stawell_lane/stawell_lane_typ.lib", fast = "build/stawell_lane/stawell_lane_fast.lib" }
report = "build/signoff/stawell_lane_125/report.json"
