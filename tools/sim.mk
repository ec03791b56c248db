# ============================================================================
# sim.mk : Poppy lockstep runs against the cycle reference
# ============================================================================
POPPY_THREADS   ?= 4
LOCKSTEP_DIR    := build/lockstep
LOCKSTEP_PERIOD := 12.5

# Bench runs, spaces as '|'
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "|") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# Poppy run: $(1) file list, $(2) plusargs, $(3) log
define poppy-run
	poppy sim -f $(1) --top luma_inter_tb --seed 1 --timescale 1ns/1ps --threads $(POPPY_THREADS) \
	  $(subst |, ,$(2)) +period_ns=$(LOCKSTEP_PERIOD) > $(3) 2>&1
endef

.PHONY: lockstep lockstep-bad lockstep-stepping-b lockstep-stepping-b-bad

# Lockstep runs: $(1) folder with files.f, $(2) runs
define lockstep-runs
	@status=0; \
	for run in $(2); do \
	  log=$(1)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  $(call poppy-run,$(1)/files.f,$$run,$$log); code=$$?; \
	  if [ $$code -eq 0 ] && ! grep -q 'LOCKSTEP MISMATCH' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "lockstep $$run pass"; \
	  else \
	    echo "lockstep $$run FAIL ($$log)"; grep -m 3 'LOCKSTEP MISMATCH\|BENCH FAIL' $$log; status=1; \
	  fi; \
	done; \
	exit $$status
endef

# The references take the AVS3 sample rounding and angular motion of the
# current RTL from a patch in the working tree, so that a mismatch points at
# the lookup loop or the fetch path.
LOCKSTEP_MENDS := tests/cases/cycle_reference_mends.patch

# Lockstep on every bench run
lockstep:
	scripts/prepare_lockstep.sh $(CYCLE_REFERENCE) $(LOCKSTEP_DIR) '' '' \
	  $(LOCKSTEP_MENDS)
	$(call lockstep-runs,$(LOCKSTEP_DIR),$(BENCH_RUNS))

# Bad input, older reset timing
lockstep-bad:
	scripts/prepare_lockstep.sh $(LOCKSTEP_BAD_REFERENCE) $(LOCKSTEP_DIR)_bad '' '' \
	  $(LOCKSTEP_MENDS)
	$(call poppy-run,$(LOCKSTEP_DIR)_bad/files.f,+test=workload,$(LOCKSTEP_DIR)_bad/workload.log); \
	  code=$$?; test $$code -ne 0
	grep -m 1 'LOCKSTEP MISMATCH' $(LOCKSTEP_DIR)_bad/workload.log

# ----------------------------------------------------------------------------
# Stepping B in its restated form beside the survivor rule
# ----------------------------------------------------------------------------
# The reference side takes the stepping B patch of its own commit, and the
# current side takes eco/stepping_b.patch
STEPPING_B_REFERENCE := 2947710ede338d989163b33929dcee881db265b3
STEPPING_B_RUNS      := $(addsuffix _stepping_b,$(BENCH_RUNS))
STEPPING_B_BAD_PATCH := tests/cases/stepping_b_first_lookup_hits.patch

lockstep-stepping-b:
	scripts/prepare_lockstep.sh $(STEPPING_B_REFERENCE) $(LOCKSTEP_DIR)_stepping_b \
	  eco/stepping_b.patch eco/stepping_b.patch $(LOCKSTEP_MENDS)
	$(call lockstep-runs,$(LOCKSTEP_DIR)_stepping_b,$(STEPPING_B_RUNS))

# Bad input, first-lookup hits only
lockstep-stepping-b-bad:
	scripts/prepare_lockstep.sh $(STEPPING_B_REFERENCE) $(LOCKSTEP_DIR)_stepping_b_bad \
	  eco/stepping_b.patch $(STEPPING_B_BAD_PATCH) $(LOCKSTEP_MENDS)
	$(call poppy-run,$(LOCKSTEP_DIR)_stepping_b_bad/files.f,+test=cache_stepping_b,$(LOCKSTEP_DIR)_stepping_b_bad/cache_stepping_b.log); \
	  code=$$?; test $$code -ne 0
	grep -m 1 'LOCKSTEP MISMATCH' $(LOCKSTEP_DIR)_stepping_b_bad/cache_stepping_b.log
