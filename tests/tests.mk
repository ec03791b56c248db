# ============================================================================
# tests.mk : unit testbenches and their mutant cases
# ============================================================================
UNIT_DIR     ?= build/unit
UNIT_THREADS ?= 4
UNIT_RUN     := UNIT_THREADS=$(UNIT_THREADS) sh tests/run_unit.sh

UNIT_BENCHES := candidate_ranker read_sequencer miss_queue field_builder lookup_loop register_block interpolator \
                luma_inter_cases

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
	$(call unit-mutant,read_sequencer_29,read_sequencer,rtl)
	$(call unit-mutant,miss_queue_95,miss_queue,rtl)
	$(call unit-mutant,field_builder_90,field_builder,rtl)
	$(call unit-mutant,lookup_loop_stepping_b_8,lookup_loop,$(STEPPING_B_DIR)/rtl,+stepping_b)

# ============================================================================
# Top-level bench on a mended copy
# ============================================================================
# The locked bench's errors run expects ERROR bit 2 at its "all events" step,
# after an angular CU of 128 samples, which its own model and the interface
# specification leave without an event. Its check of its own model then stops
# the run. The copy expects bits 0, 1 and 3 there, and changes nothing else.
BENCH_MENDED_DIR     := build/bench_mended
BENCH_MENDED_PATCH   := tests/cases/bench_errors_all_events.patch
BENCH_MENDED_PERIODS  = 12.5 $(shell python3 scripts/speed_grade.py signoff/luma_inter_90.limits.toml)
BENCH_MENDED_SOURCES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(1) folder, $(2) RTL files, $(3) patch or empty
define bench-mended-build
	rm -rf $(1)
	mkdir -p $(1)/tb
	cp $(BENCH_MENDED_SOURCES) $(1)/tb/
	$(if $(3),patch -p1 --no-backup-if-mismatch -d $(1) < $(3))
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --build-jobs $(UNIT_THREADS) \
	  --top-module luma_inter_tb -Mdir $(1)/obj -o luma_inter_tb \
	  $(wildcard tb/models/*.v) $(2) $(addprefix $(1)/tb/,$(notdir $(BENCH_MENDED_SOURCES))) > $(1)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

.PHONY: bench-mended bench-mended-bad

# Every run of both revisions at both grades on the copy
bench-mended: $(STEPPING_B_DIR)/rtl.stamp
	$(call bench-mended-build,$(BENCH_MENDED_DIR)/base,$(RTL_FILES),$(BENCH_MENDED_PATCH))
	$(call bench-mended-build,$(BENCH_MENDED_DIR)/stepping_b,$(STEPPING_B_RTL),$(BENCH_MENDED_PATCH))
	@status=0; \
	for period in $(BENCH_MENDED_PERIODS); do \
	  for test in $(BENCH_TESTS); do \
	    printf '%-8s ' $$period; \
	    sh tb/run_bench.sh $(BENCH_MENDED_DIR)/base/obj/luma_inter_tb $$test 1 $$period \
	      $(BENCH_MENDED_DIR)/base/run.$$test.$$period.log || status=1; \
	    printf '%-8s ' $$period; \
	    sh tb/run_bench.sh $(BENCH_MENDED_DIR)/stepping_b/obj/luma_inter_tb $${test}_stepping_b 1 $$period \
	      $(BENCH_MENDED_DIR)/stepping_b/run.$$test.$$period.log || status=1; \
	  done; \
	done; \
	exit $$status

# Bad input, the locked bench, whose errors run stops at its own model check
bench-mended-bad:
	$(call bench-mended-build,$(BENCH_MENDED_DIR)/locked,$(RTL_FILES),)
	! sh tb/run_bench.sh $(BENCH_MENDED_DIR)/locked/obj/luma_inter_tb errors 1 12.5 \
	  $(BENCH_MENDED_DIR)/locked/run.errors.log
	grep 'BENCH FAIL bench set-up: error model out of step' $(BENCH_MENDED_DIR)/locked/run.errors.log

# ----------------------------------------------------------------------------
# Sign-off's bench, coverage and mutants on the mended copy
# ----------------------------------------------------------------------------
# The copy gives the coverage and mutant figures that the locked bench's
# errors run leaves unjudged. It does not replace sign-off.
BENCH_MENDED_JSON := $(BENCH_MENDED_DIR)/design.json

$(BENCH_MENDED_JSON): design.json $(BENCH_MENDED_SOURCES) $(BENCH_MENDED_PATCH)
	rm -rf $(BENCH_MENDED_DIR)/sources
	mkdir -p $(BENCH_MENDED_DIR)/sources/tb
	cp $(BENCH_MENDED_SOURCES) $(BENCH_MENDED_DIR)/sources/tb/
	patch -p1 --no-backup-if-mismatch -d $(BENCH_MENDED_DIR)/sources < $(BENCH_MENDED_PATCH)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(BENCH_MENDED_DIR)/sources

$(BENCH_MENDED_DIR)/design_stepping_b.json: $(BENCH_MENDED_JSON) $(STEPPING_B_JSON)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[2])); \
	  design["bench"]["files"] = json.load(open(sys.argv[3]))["bench"]["files"]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(STEPPING_B_JSON) $(BENCH_MENDED_JSON)

.PHONY: signoff-mended signoff-mended-stepping-b

signoff-mended: $(BENCH_MENDED_JSON)
	$(SIGNOFF) run signoff/luma_inter_mended.toml --only bench,coverage,mutants \
	  --out $(BENCH_MENDED_DIR)/signoff -j 4

signoff-mended-stepping-b: $(BENCH_MENDED_DIR)/design_stepping_b.json
	$(SIGNOFF) run signoff/luma_inter_eco_mended.toml --only bench,coverage,mutants \
	  --out $(BENCH_MENDED_DIR)/signoff_stepping_b -j 4
