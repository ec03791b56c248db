# ============================================================================
# luma_inter.toml : sign-off of the base revision at 80 MHz
# ============================================================================
include = ["signoff/luma_inter.limits.toml", "signoff/luma_inter_power.toml", "signoff/luma_inter_block.toml"]
design  = "design.json"

# A trial layout is measured with -D layout=FOLDER
[vars]
layout = "build/layout/final"

[files]
synth = "build/synth/luma_inter.v"
def   = "$layout/luma_inter.def"
gds   = "$layout/luma_inter.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/luma_inter_func.sdc"]
vars = { CORE_PERIOD_NS = "12.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/luma_inter_shift.sdc"]
vars = { CORE_PERIOD_NS = "12.5" }

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# 8% below release 1.0's 129.5 mW on the same workload
[[goal]]
figure = "power_mw"
max    = 119.0

# Standard cells of the base revision. Both speed grades sign off the same
# layout, so one bar serves both: release 1.2 closes at 90 MHz, which takes
# more cells than release 1.1's 779,794 um2 at 80 MHz
[[goal]]
figure = "cell_area_um2"
max    = 800000
