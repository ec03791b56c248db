# ============================================================================
# model.mk : model checking of the fill protocol and lookup loop
# ============================================================================

# Tools and limits
MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16 -pthread

# ----------------------------------------------------------------------------
# Model variants
# ----------------------------------------------------------------------------
# A broken variant passes only when its model fails with the expected message

MODEL_VARIANTS := fill_protocol lookup_base lookup_stepping_b lookup_stepping_b_restated \
                  lookup_stepping_b_no_survivor_stall \
                  lookup_stepping_b_restated_no_survivor_stall \
                  lookup_base_no_pending_stall lookup_stepping_b_mask_only \
                  lookup_stepping_b_restated_first_hit_only

fill_protocol.source                       := fill_protocol
fill_protocol.constants                    :=
fill_protocol.expect                       := pass

lookup_base.source                         := lookup_pipeline
lookup_base.constants                      := STEPPING_B=0
lookup_base.expect                         := pass

lookup_stepping_b.source                   := lookup_pipeline
lookup_stepping_b.constants                := STEPPING_B=1
lookup_stepping_b.expect                   := pass

lookup_stepping_b_restated.source          := lookup_pipeline
lookup_stepping_b_restated.constants       := STEPPING_B=1 RANK_SELECT=2
lookup_stepping_b_restated.expect          := pass

lookup_stepping_b_no_survivor_stall.source    := lookup_pipeline
lookup_stepping_b_no_survivor_stall.constants := STEPPING_B=1 SURVIVOR_STALL=0
lookup_stepping_b_no_survivor_stall.expect    := miss without a victim

lookup_stepping_b_restated_no_survivor_stall.source    := lookup_pipeline
lookup_stepping_b_restated_no_survivor_stall.constants := STEPPING_B=1 RANK_SELECT=2 SURVIVOR_STALL=0
lookup_stepping_b_restated_no_survivor_stall.expect    := miss without a victim

lookup_base_no_pending_stall.source        := lookup_pipeline
lookup_base_no_pending_stall.constants     := STEPPING_B=0 PENDING_STALL=0
lookup_base_no_pending_stall.expect        := more than PENDING_LIMIT lines outstanding

lookup_stepping_b_mask_only.source         := lookup_pipeline
lookup_stepping_b_mask_only.constants      := STEPPING_B=1 RANK_SELECT=0
lookup_stepping_b_mask_only.expect         := deadlock

lookup_stepping_b_restated_first_hit_only.source    := lookup_pipeline
lookup_stepping_b_restated_first_hit_only.constants := STEPPING_B=1 RANK_SELECT=2 HIT_FILTER=0
lookup_stepping_b_restated_first_hit_only.expect    := restated stepping B differs from the survivor rule

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-tools

# Required tools
model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || \
	  { echo "model: $(MODEL_CC) not found" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || \
	  { echo "model: timeout not found" >&2; exit 1; }

# Fail on a constant that is not found, since the copy would otherwise check
# the unchanged model
define MODEL_COPY
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$($(1).source).m | model-tools
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@.tmp
	@for setting in $($(1).constants); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name *: *[0-9]*;" $$@.tmp || \
	    { echo "model: constant $$$$name not found in $$<" >&2; exit 1; }; \
	  sed -i "s/^\(  $$$$name *: *\)[0-9]*;/\1$$$$value;/" $$@.tmp; \
	done
	mv $$@.tmp $$@
endef

$(foreach variant,$(MODEL_VARIANTS),$(eval $(call MODEL_COPY,$(variant))))

# Generated verifiers kept
.SECONDARY: $(foreach variant,$(MODEL_VARIANTS),$(MODEL_BUILD)/$(variant).c $(MODEL_BUILD)/$(variant).verifier)

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A run past the time-out fails, because an undecided model is no pass
$(MODEL_BUILD)/%.verdict: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict="FAIL (unparsed result, exit $$status)"; \
	states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  verdict="FAIL (time-out after $(MODEL_TIMEOUT) s)"; \
	elif [ "$($*.expect)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    verdict="PASS (no error)"; \
	  else \
	    verdict="FAIL (error found, exit $$status)"; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF '$($*.expect)' $(MODEL_BUILD)/$*.log; then \
	  verdict="PASS (fails as expected: $($*.expect))"; \
	else \
	  verdict="FAIL (expected: $($*.expect), exit $$status)"; \
	fi; \
	echo "$* $$verdict, $${states:-no} states, $$seconds s" | tee $@

# All verdicts
model: $(foreach variant,$(MODEL_VARIANTS),$(MODEL_BUILD)/$(variant).verdict)
	@cat $^ > $(MODEL_BUILD)/verdicts.txt
	@! grep -q " FAIL " $(MODEL_BUILD)/verdicts.txt || \
	  { echo "model: failed, see $(MODEL_BUILD)/verdicts.txt" >&2; exit 1; }
