# ============================================================================
# eco.mk : stepping B synthesis, ECO layout and its equivalence check
# ============================================================================
ECO_DIR       := $(STEPPING_B_DIR)
ECO_MAX_CELLS := 300

# Setup margin for repair on placement parasitics, which the routed wires
# then take up
ECO_SETUP_MARGIN := 0.5
ECO_PLATFORM  := $(FLOW_HOME)/platforms/$(PLATFORM)
ECO_PATCH     := flow/stepping_b_patch.tcl flow/eco_place.tcl flow/eco_repair.tcl flow/padding.tcl

# laypnr run: $(1) script, $(2) base database, $(3) base SDC, $(4) log.
# Variables set just before the call reach the script.
define eco-layout
	LAYOUT_THREADS=$(LAYOUT_THREADS) BASE_ODB=$(2) BASE_SDC=$(3) ECO_MAX_CELLS=$(ECO_MAX_CELLS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	PLATFORM_DIR=$(ECO_PLATFORM) FLOW_DIR=$(FLOW_DIR) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(OPENROAD_EXE) -no_init -exit $(1) > $(4) 2>&1 || (tail -30 $(4); exit 1)
endef

# ----------------------------------------------------------------------------
# Synthesis of the stepping B RTL
# ----------------------------------------------------------------------------
# Build like the base netlist, so that register names and structure match
# the base
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/luma_inter.v

.PHONY: stepping-b-synth eco-trial eco

stepping-b-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): RTL_FILES := $(STEPPING_B_RTL)
$(ECO_SYNTH_NETLIST): export SYNTH_LIKE := build/synth/run/choices.txt
$(ECO_SYNTH_NETLIST): $(STEPPING_B_DIR)/rtl.stamp $(SYNTH_SDC) tools/synth.tcl $(SRAM_LIBS) build/synth/luma_inter.v
	$(call run-synthesis,$(ECO_DIR)/synth/run,$(FILTER_COLUMNS))
	cp $(ECO_DIR)/synth/run/luma_inter.v $@

# ----------------------------------------------------------------------------
# Trial of the patch on the base's clock-tree database
# ----------------------------------------------------------------------------
ECO_TRIAL := $(ECO_DIR)/trial

eco-trial: cts
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL)
	TRIAL_REPORTS=$(ECO_TRIAL)/reports \
	$(call eco-layout,flow/eco_trial.tcl,$(LAYOUT_RESULTS)/4_cts.odb,$(LAYOUT_RESULTS)/4_cts.sdc,$(ECO_TRIAL)/trial.log)
	grep '^TRIAL:' $(ECO_TRIAL)/trial.log

# ----------------------------------------------------------------------------
# Layout of the patch on the routed base database
# ----------------------------------------------------------------------------
# Folders and checksummed inputs
ECO_LAYOUT      := $(ECO_DIR)/layout
ECO_RESULTS     := $(ECO_LAYOUT)/results
ECO_FINAL       := $(ECO_LAYOUT)/final
ECO_FROZEN      := $(ECO_LAYOUT)/removed.txt
ECO_LAYOUT_SUMS := $(ECO_PATCH) flow/eco_stepping_b.tcl tools/eco.mk $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc

$(ECO_RESULTS)/inputs.sha256: final FORCE
	mkdir -p $(ECO_RESULTS)
	(for file in $(ECO_LAYOUT_SUMS); do sha256sum < $$file; done) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/inputs.sha256
	mkdir -p $(ECO_LAYOUT)/reports
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_LAYOUT)/reports RCX_RULES=$(ECO_PLATFORM)/rcx_patterns.rules \
	$(call eco-layout,flow/eco_stepping_b.tcl,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_RESULTS)/6_final.sdc,$(ECO_LAYOUT)/eco.log)
	grep -E '^ECO:|^stepping B patch:|^worst slack|^tns' $(ECO_LAYOUT)/eco.log

# Write the removed cells into the ECO's sign-off configuration as the
# frozen check's exceptions
$(ECO_FROZEN): $(ECO_RESULTS)/6_final.def scripts/frozen_except.py
	python3 scripts/frozen_except.py --config signoff/luma_inter_eco_frozen.toml \
	  --start $(LAYOUT_FINAL)/luma_inter.def --removed $(ECO_RESULTS)/removed.txt
	cp $(ECO_RESULTS)/removed.txt $@

# Name the LEFs by full path, since the flow's layer properties name them
# relative to the base results
$(ECO_LAYOUT)/klayout.lyt: $(LAYOUT_DIR)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base/klayout.lyt
	sed -e 's|\(\.\./\)*opt/|/opt/|g' -e 's|\(\.\./\)*objects/|$(LAYOUT_DIR)/objects/|g' \
	    -e 's|\(\.\./\)*views/|$(LAYOUT_DIR)/views/|g' $< > $@

# GDS merge and final copies
$(ECO_FINAL)/luma_inter.gds: $(ECO_RESULTS)/6_final.def $(ECO_LAYOUT)/klayout.lyt $(ECO_FROZEN)
	mkdir -p $(ECO_FINAL)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_RESULTS)/6_final.def \
	  -rd in_files="$(wildcard $(ECO_PLATFORM)/gds/*.gds) $(ADDITIONAL_GDS)" -rd seal_file= \
	  -rd out_file=$(ECO_RESULTS)/6_final.gds -rd tech_file=$(ECO_LAYOUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/merge.log 2>&1 || (tail -20 $(ECO_LAYOUT)/merge.log; exit 1)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/luma_inter.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/luma_inter.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/luma_inter.spef
	GDS_IN=$(ECO_RESULTS)/6_final.gds GDS_OUT=$@ $(PYTHON_EXE) scripts/copy_pin_shapes.py

$(ECO_FINAL)/luma_inter.v $(ECO_FINAL)/luma_inter.def: $(ECO_FINAL)/luma_inter.gds

.PHONY: FORCE
FORCE:

eco: $(ECO_FINAL)/luma_inter.gds

# ----------------------------------------------------------------------------
# Equivalence of the ECO's netlist with the stepping B RTL
# ----------------------------------------------------------------------------
# Two legs. The direct proof of the routed ECO netlist against the RTL gave
# no answer within 3,600 s on the release 1.2 base, whose tree builder
# copies clock gates: eqcheck found no partner for the 70 copies, and the
# data cones behind them stayed open. Leg one proves the stepping B RTL
# equal to its synthesized netlist with registers free; leg two proves that
# netlist equal to the ECO's routed netlist register by register (mode
# strict), taking the tree builder's copies of a clock gate as copies
# (cloned_gates: allow). Scan is off and scan_out is taken off both sides.

# $(1) netlist, $(2) real folder. Take the hints from the stepping B
# synthesis, which keeps the base structure, since the base synthesis' own
# stages left the interpolator's points undecided.
define eco-eqcheck
	rm -rf $(2)
	mkdir -p $(2)/in
	python3 scripts/remove_output_port.py $(1) scan_out $(2)/in/luma_inter.v
	cp $(SLOW_LIB) $(SRAM_LIBS) $(2)/in/
	cp -r $(ECO_DIR)/synth/run/stages $(2)/in/stages
	$(GATESYN) ref --top luma_inter -G FILTER_COLUMNS=$(FILTER_COLUMNS) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) \
	  --remove-port scan_out --threads $(THREADS) -o $(2)/in/reference.v --findings $(2)/in/reference.findings \
	  $(STEPPING_B_RTL) > $(2)/reference.log 2>&1 || (cat $(2)/reference.log; exit 1)
	sed -e 's/^budget_wall_s: .*/budget_wall_s: $(ECO_EQCHECK_BUDGET)/' \
	    tools/eqcheck_synth.yaml > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; \
	  tail -5 eqcheck.log; echo "eqcheck exit $$(cat status)"
endef

# $(1) routed netlist, $(2) real folder: leg two against the stepping B
# synthesized netlist
define eco-eqcheck-paired
	rm -rf $(2)
	mkdir -p $(2)/in
	python3 scripts/remove_output_port.py $(ECO_SYNTH_NETLIST) scan_out $(2)/in/golden.v
	python3 scripts/remove_output_port.py $(1) scan_out $(2)/in/luma_inter.v
	cp $(SLOW_LIB) $(SRAM_LIBS) $(2)/in/
	sed -e 's/^budget_wall_s: .*/budget_wall_s: $(ECO_EQCHECK_BUDGET)/' \
	    tools/eqcheck_paired.yaml > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; \
	  tail -5 eqcheck.log; echo "eqcheck exit $$(cat status)"
endef

# Equivalence run settings
ECO_EQCHECK_BUDGET := 3600
ECO_FINAL_NETLIST  := $(ECO_FINAL)/luma_inter.v
EQCHECK_ECO        := $(BUILD_DIR)/stepping_b/eqcheck_eco
EQCHECK_ECO_BAD    := $(BUILD_DIR)/stepping_b/eqcheck_eco_bad

.PHONY: equivalence-eco equivalence-eco-bad

equivalence-eco: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	rm -rf $(EQCHECK_ECO)
	$(call eco-eqcheck,$(ECO_SYNTH_NETLIST),$(EQCHECK_ECO)/synth)
	$(call eco-eqcheck-paired,$(ECO_FINAL_NETLIST),$(EQCHECK_ECO)/layout)
	test "$$(cat $(EQCHECK_ECO)/synth/status)" -eq 0
	test "$$(cat $(EQCHECK_ECO)/layout/status)" -eq 0

# Bad input for leg two with one hit inverter tied low. eqcheck lists the
# points that differ and ends with exit 2, since the changed enable leaves
# the copies of a clock gate without a partner.
equivalence-eco-bad: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_DIR)/bad
	python3 scripts/tie_eco_input.py $(ECO_FINAL_NETLIST) $(ECO_DIR)/bad/luma_inter.v
	$(call eco-eqcheck-paired,$(ECO_DIR)/bad/luma_inter.v,$(EQCHECK_ECO_BAD))
	test "$$(cat $(EQCHECK_ECO_BAD)/status)" -ne 0
	grep -m 1 'diagnosis: points that differ' $(EQCHECK_ECO_BAD)/eqcheck.log | cut -c 1-300
