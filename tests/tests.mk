# ============================================================================
# tests.mk : unit testbenches and their mutant cases
# ============================================================================
UNIT_DIR     ?= build/unit
UNIT_THREADS ?= 4
UNIT_RUN     := UNIT_THREADS=$(UNIT_THREADS) sh tests/run_unit.sh

UNIT_BENCHES := candidate_ranker read_sequencer miss_queue field_builder lookup_loop register_block interpolator \
                luma_inter_cases luma_inter_cycles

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
	$(UNIT_RUN) luma_inter_cycles rtl $(UNIT_DIR)/luma_inter_cycles_large pass \
	  +case=tests/cases/angular_cycles_large.txt || status=1; \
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
	$(call unit-mutant,motion_file_19,field_builder,rtl)
	$(call unit-mutant,lookup_loop_stepping_b_8,lookup_loop,$(STEPPING_B_DIR)/rtl,+stepping_b)
