# ============================================================================
# Makefile : builds, checks and sign-off of luma_inter
# ============================================================================
SHELL         := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/layout.mk
include tools/equivalence.mk
include tools/sim.mk
include tools/checks.mk
include tools/handoff.mk
include tb/bench.mk
include model/model.mk
include eco/stepping_b.mk
include tools/eco.mk
include flow/power.mk
include tests/tests.mk

# Sign-off configurations
SIGNOFF ?= signoff
CONFIG     := signoff/luma_inter.toml
ECO_CONFIG := signoff/luma_inter_eco.toml

# Speed grades: the 90 MHz grade's design files take clk's period from its
# limits
GRADE_90_LIMITS := signoff/luma_inter_90.limits.toml
CONFIG_90       := signoff/luma_inter_90.toml
ECO_CONFIG_90   := signoff/luma_inter_eco_90.toml
GRADE_90_JSON   := build/grade_90/design.json

$(GRADE_90_JSON): design.json $(GRADE_90_LIMITS) scripts/speed_grade.py
	mkdir -p $(@D)
	python3 scripts/speed_grade.py $(GRADE_90_LIMITS) --design $< $@

$(STEPPING_B_DIR)/design_90.json: $(STEPPING_B_JSON) $(GRADE_90_LIMITS) scripts/speed_grade.py
	python3 scripts/speed_grade.py $(GRADE_90_LIMITS) --design $< $@

# Lockstep references, good and bad
CYCLE_REFERENCE        := a443050
LOCKSTEP_BAD_REFERENCE := aa56d90

.PHONY: signoff-function early ci signoff own-checks own-checks-stepping-b power-sources

# ----------------------------------------------------------------------------
# Sign-off groups run at every landing
# ----------------------------------------------------------------------------
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# Run again after every layout change, since the IR drop feed points sit at
# the ends of the met5 straps
power-sources: final
	python3 scripts/power_sources.py $(LAYOUT_FINAL)/luma_inter.def > signoff/luma_inter_power.toml

# Early check on placement at both speed grades
early: place $(GRADE_90_JSON)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG_90) --early $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Whole sign-off with own checks
# ----------------------------------------------------------------------------
# Own checks of the base
own-checks: check-floorplan check-floorplan-bad lockstep lockstep-bad lockstep-stepping-b lockstep-stepping-b-bad scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad reset-xcheck-netlist reset-xcheck-netlist-bad scan-enable scan-enable-bad

# Stepping B layout checks
ECO_CHECKS = CHECKS_DIR=build/own_checks_stepping_b FINAL_NETLIST=$(ECO_FINAL)/luma_inter.v \
             FINAL_DEF=$(ECO_FINAL)/luma_inter.def FINAL_SPEF=$(ECO_FINAL)/luma_inter.spef \
             PLACED_DEF=$(ECO_FINAL)/luma_inter.def FLOORPLAN_STAGE=routed

own-checks-stepping-b: eco
	$(MAKE) $(ECO_CHECKS) check-floorplan scan-shift reset-xcheck-netlist scan-enable

# A release run sets SIGNOFF_FLAGS=--release, under which an open item fails.
# The 90 MHz runs take SIGNOFF_FLAGS_90, which a 90 MHz miss on the pending
# list leaves empty.
SIGNOFF_FLAGS    ?=
SIGNOFF_FLAGS_90 ?= $(SIGNOFF_FLAGS)
SIGNOFF_JOBS     ?= 12

# Both grades of one layout, one after the other, since two whole runs side
# by side ran out of the machine's 47 GB: $(1) 80 MHz configuration, $(2)
# 90 MHz configuration. A 90 MHz failure is kept in a status file and fails
# make only after every 80 MHz run.
define signoff-grades
	$(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	mkdir -p build/signoff
	$(SIGNOFF) run $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_90); \
	  echo $$? > build/signoff/$(notdir $(basename $(2))).status
endef

# Both revisions at both grades with hand-off views
signoff: final $(GRADE_90_JSON)
	$(call signoff-grades,$(CONFIG),$(CONFIG_90))
	$(MAKE) own-checks handoff-base
	$(MAKE) eco stepping-b-rtl stepping-b-synth $(STEPPING_B_DIR)/design_90.json
	$(call signoff-grades,$(ECO_CONFIG),$(ECO_CONFIG_90))
	$(MAKE) own-checks-stepping-b equivalence-eco equivalence-eco-bad handoff-stepping-b handoff-bad handoff-input-hold-bad
	for config in $(CONFIG_90) $(ECO_CONFIG_90); do \
	  echo "$$config exit $$(cat build/signoff/$$(basename $$config .toml).status)"; \
	  test "$$(cat build/signoff/$$(basename $$config .toml).status)" = 0 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: synth equivalence-synth place equivalence-place early check-floorplan check-floorplan-bad signoff-function lockstep lockstep-bad lockstep-stepping-b lockstep-stepping-b-bad reset-xcheck reset-xcheck-bad unit-tests unit-tests-mutants
