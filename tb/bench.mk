# ============================================================================
# bench.mk : top-level testbench runs in Verilator
# ============================================================================
BENCH_DIR     ?= build/bench
BENCH_TESTS   ?= $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SEED    ?= 1
BENCH_PERIOD  ?= 12.5
BENCH_THREADS ?= 4

# Sources and program
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS  := $(wildcard tb/models/*.v)
BENCH_PROGRAM := $(BENCH_DIR)/obj/luma_inter_tb

# ============================================================================
# Build
# ============================================================================
$(BENCH_PROGRAM): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) design.json tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --build-jobs $(BENCH_THREADS) \
	  --top-module luma_inter_tb -Mdir $(BENCH_DIR)/obj -o luma_inter_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# ============================================================================
# Runs
# ============================================================================
.PHONY: bench bench-one

bench: $(BENCH_PROGRAM)
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  sh tb/run_bench.sh $(BENCH_PROGRAM) $$test $(BENCH_SEED) $(BENCH_PERIOD) $(BENCH_DIR)/run.$$test.log || status=1; \
	done; \
	exit $$status

bench-one: $(BENCH_PROGRAM)
	@test -n "$(TEST)" || { echo "bench-one needs TEST=name"; exit 1; }
	@sh tb/run_bench.sh $(BENCH_PROGRAM) $(TEST) $(BENCH_SEED) $(BENCH_PERIOD) $(BENCH_DIR)/run.$(TEST).log
