# ============================================================================
# stawell_eco.toml : sign-off configuration of the ECO top, 115 MHz grade
# ============================================================================

include = ["signoff/stawell.limits.toml", "signoff/stawell_eco_common.toml"]
design  = "designs/stawell_eco.json"

# ============================================================================
# Modes
# ============================================================================

# Every mode reads the constraints of the 115 MHz grade and the ECO's
# two-cycle paths; scan shift keeps its 20 MHz clocks in both grades.

[[mode]]
name = "func"
sdc  = ["constraints/stawell.sdc", "constraints/level_floor_eco.sdc"]
vars = { DSP_GRADE = "115" }

[[mode]]
name = "lanes_off"
sdc  = ["constraints/stawell.sdc", "constraints/level_floor_eco.sdc"]
vars = { DSP_GRADE = "115" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/stawell.sdc", "constraints/level_floor_eco.sdc"]
vars = { DSP_GRADE = "115" }

[[mode]]
name = "mbist"
sdc  = ["constraints/stawell.sdc", "constraints/level_floor_eco.sdc"]
vars = { DSP_GRADE = "115" }

# ============================================================================
# Lane partition
# ============================================================================

# The ECO leaves the lanes as they are, so their views and GDS are those of
# the one lane layout, and the lane's verdict and power are those of its
# sign-off at the same grade.
[[macro]]
name   = "stawell_lane"
lef    = "build/stawell_lane/stawell_lane.lef"
gds    = "build/stawell_lane/final.gds"
lib    = { slow = "build/stawell_lane/stawell_lane_slow.lib", typical = "build/stawell_lane/stawell_lane_typ.lib", fast = "build/stawell_lane/stawell_lane_fast.lib" }
report = "build/signoff/stawell_lane/report.json"
