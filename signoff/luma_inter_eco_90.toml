# ============================================================================
# luma_inter_eco_90.toml : sign-off of the stepping B ECO at 90 MHz
# ============================================================================
include = ["signoff/luma_inter_90.limits.toml", "signoff/luma_inter_power.toml", "signoff/luma_inter_block.toml",
           "signoff/luma_inter_eco_frozen.toml"]
design  = "build/stepping_b/design_90.json"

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
vars = { CORE_PERIOD_NS = "11.111" }

[[mode]]
name = "shift"
sdc  = ["constraints/luma_inter_shift.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The base revision's power bound at 90 MHz
[[goal]]
figure = "power_mw"
max    = 119.0
