# ============================================================================
# luma_inter_eco_mended.toml : stepping B function checks on the testbench copy
# ============================================================================
# Only bench, coverage and mutants are run with this file (make
# signoff-mended-stepping-b). The testbench copy differs from the locked one
# in the errors run's "all events" expectation alone.
include = ["signoff/luma_inter.limits.toml", "signoff/luma_inter_block.toml"]
design  = "build/bench_mended/design_stepping_b.json"

[files]
synth = "build/stepping_b/synth/luma_inter.v"
