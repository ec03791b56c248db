# ============================================================================
# luma_inter_eco.toml : sign-off of the stepping B ECO at 80 MHz
# ============================================================================
include = ["signoff/luma_inter.limits.toml", "signoff/luma_inter_power.toml", "signoff/luma_inter_block.toml",
           "signoff/luma_inter_eco_frozen.toml"]
design  = "build/stepping_b/design.json"

[files]
synth = "build/stepping_b/synth/luma_inter.v"
def   = "build/stepping_b/layout/final/luma_inter.def"
gds   = "build/stepping_b/layout/final/luma_inter.gds"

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
# The base revision's power bound, and setup margin for the patched ranker
# paths
[[goal]]
figure = "power_mw"
max    = 119.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.10
