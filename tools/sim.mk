# ============================================================================
# sim.mk : Poppy runs of the bench, lockstep against the cycle reference
# ============================================================================
POPPY_THREADS   ?= 4
LOCKSTEP_DIR    := build/lockstep
LOCKSTEP_PERIOD := 12.5

# Each plusargs entry of design.json is one run; spaces become '|' here
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "|") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# One Poppy run: $(1) file list, $(2) plusargs with '|', $(3) log
define poppy-run
	poppy sim -f $(1) --top luma_inter_tb --seed 1 --timescale 1ns/1ps --threads $(POPPY_THREADS) \
	  $(subst |, ,$(2)) +period_ns=$(LOCKSTEP_PERIOD) > $(3) 2>&1
endef

.PHONY: lockstep lockstep-bad

# Every bench run on the current RTL beside the cycle reference
lockstep:
	scripts/prepare_lockstep.sh $(CYCLE_REFERENCE) $(LOCKSTEP_DIR)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(LOCKSTEP_DIR)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  $(call poppy-run,$(LOCKSTEP_DIR)/files.f,$$run,$$log); code=$$?; \
	  if [ $$code -eq 0 ] && ! grep -q 'LOCKSTEP MISMATCH' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "lockstep $$run pass"; \
	  else \
	    echo "lockstep $$run FAIL ($$log)"; grep -m 3 'LOCKSTEP MISMATCH\|BENCH FAIL' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# A reference from before the command port's reset timing changed must
# mismatch at the first edges after reset
lockstep-bad:
	scripts/prepare_lockstep.sh $(LOCKSTEP_BAD_REFERENCE) $(LOCKSTEP_DIR)_bad
	$(call poppy-run,$(LOCKSTEP_DIR)_bad/files.f,+test=workload,$(LOCKSTEP_DIR)_bad/workload.log); \
	  code=$$?; test $$code -ne 0
	grep -m 1 'LOCKSTEP MISMATCH' $(LOCKSTEP_DIR)_bad/workload.log
