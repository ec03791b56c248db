# ============================================================================
# luma_inter_mended.toml : function checks on the mended testbench copy
# ============================================================================
# Only bench, coverage and mutants are run with this file (make
# signoff-mended). The testbench copy differs from the locked one in the
# errors run's "all events" expectation alone.
include = ["signoff/luma_inter.limits.toml", "signoff/luma_inter_block.toml"]
design  = "build/bench_mended/design.json"

[files]
synth = "build/synth/luma_inter.v"
