# ============================================================================
# tests.mk : unit testbenches and their mutant cases
# ============================================================================
UNIT_DIR     ?= build/unit
UNIT_THREADS ?= 4
UNIT_RUN     := UNIT_THREADS=$(UNIT_THREADS) sh tests/run_unit.sh

UNIT_BENCHES := candidate_ranker read_sequencer miss_queue field_builder lookup_loop

.PHONY: unit-tests unit-tests-mutants

# ============================================================================
# Unit testbenches on the RTL
# ============================================================================
# The lookup loop bench also runs on the stepping B RTL
unit-tests: $(STEPPING_B_DIR)/rtl.stamp
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	  $(UNIT_RUN) $$bench rtl $(UNIT_DIR)/$$bench pass || status=1; \
	done; \
	$(UNIT_RUN) lookup_loop $(STEPPING_B_DIR)/rtl $(UNIT_DIR)/lookup_loop_stepping_b pass +stepping_b \
	  || status=1; \
	exit $$status

# ============================================================================
# Mutant cases
# ============================================================================
# Case $(1) patches a copy of RTL folder $(3) and runs bench $(2) on it with
# plusargs $(4). The copy must differ from its source and build, so only a
# failing run counts as the mutant caught.
define unit-mutant
	rm -rf $(UNIT_DIR)/mutants/$(1)
	mkdir -p $(UNIT_DIR)/mutants/$(1)
	cp -r $(3) $(UNIT_DIR)/mutants/$(1)/rtl
	patch -p1 --no-backup-if-mismatch -d $(UNIT_DIR)/mutants/$(1) < tests/cases/mutant_$(1).patch
	! diff -rq $(3) $(UNIT_DIR)/mutants/$(1)/rtl > /dev/null
	@$(UNIT_RUN) $(2) $(UNIT_DIR)/mutants/$(1)/rtl $(UNIT_DIR)/mutants/$(1) fail $(4)
endef

unit-tests-mutants: unit-tests $(STEPPING_B_DIR)/rtl.stamp
	$(call unit-mutant,candidate_ranker_4,candidate_ranker,rtl)
	$(call unit-mutant,read_sequencer_28,read_sequencer,rtl)
	$(call unit-mutant,miss_queue_94,miss_queue,rtl)
	$(call unit-mutant,field_builder_98,field_builder,rtl)
	$(call unit-mutant,lookup_loop_stepping_b_10,lookup_loop,$(STEPPING_B_DIR)/rtl,+stepping_b)

# ============================================================================
# Top-level bench at the 90 MHz grade
# ============================================================================
# In the locked bench, a caller that waits for the register host to finish
# its access can miss the end, when another caller takes the host over in the
# same timestep, and it then returns the next access's result. A core reset
# that ends within a reg_clk cycle of an acknowledge reaches this at
# 11.111 ns. In the copy here each caller waits for a count of finished
# accesses to move, and the host clears its result only at the next access's
# first reg_clk edge.
BENCH_90_DIR    := build/bench_90
BENCH_90_PERIOD  = $(shell python3 scripts/speed_grade.py signoff/luma_inter_90.limits.toml)
BENCH_90_PATCH  := tests/cases/bench_host_result_kept.patch
BENCH_90_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(1) folder, $(2) RTL files, $(3) patch or empty
define bench-90-build
	rm -rf $(1)
	mkdir -p $(1)/tb
	cp $(BENCH_90_SOURCES) $(1)/tb/
	$(if $(3),patch -p1 --no-backup-if-mismatch -d $(1) < $(3))
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --build-jobs $(UNIT_THREADS) \
	  --top-module luma_inter_tb -Mdir $(1)/obj -o luma_inter_tb \
	  $(wildcard tb/models/*.v) $(2) $(addprefix $(1)/tb/,$(notdir $(BENCH_90_SOURCES))) > $(1)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

.PHONY: bench-90 bench-90-bad

# Every run of both revisions at 11.111 ns on the copy
bench-90: $(STEPPING_B_DIR)/rtl.stamp
	$(call bench-90-build,$(BENCH_90_DIR)/base,$(RTL_FILES),$(BENCH_90_PATCH))
	$(call bench-90-build,$(BENCH_90_DIR)/stepping_b,$(STEPPING_B_RTL),$(BENCH_90_PATCH))
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  sh tb/run_bench.sh $(BENCH_90_DIR)/base/obj/luma_inter_tb $$test 1 $(BENCH_90_PERIOD) \
	    $(BENCH_90_DIR)/base/run.$$test.log || status=1; \
	  sh tb/run_bench.sh $(BENCH_90_DIR)/stepping_b/obj/luma_inter_tb $${test}_stepping_b 1 $(BENCH_90_PERIOD) \
	    $(BENCH_90_DIR)/stepping_b/run.$$test.log || status=1; \
	done; \
	exit $$status

# Bad input, the locked bench, whose core reset run fails at 11.111 ns
bench-90-bad:
	$(call bench-90-build,$(BENCH_90_DIR)/locked,$(RTL_FILES),)
	! sh tb/run_bench.sh $(BENCH_90_DIR)/locked/obj/luma_inter_tb core_reset 1 $(BENCH_90_PERIOD) \
	  $(BENCH_90_DIR)/locked/run.core_reset.log
	grep 'BENCH FAIL read acknowledged before rst_n returned a wrong value' $(BENCH_90_DIR)/locked/run.core_reset.log
