# ============================================================================
# eco.mk : stepping B synthesis, ECO, and its equivalence check
# ============================================================================
ECO_DIR       := $(STEPPING_B_DIR)
ECO_MAX_CELLS := 300

# ----------------------------------------------------------------------------
# Synthesis of the stepping B RTL
# ----------------------------------------------------------------------------
# The base script runs unchanged on the patched copy, so that register names
# match those of the base netlist
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/luma_inter.v

.PHONY: stepping-b-synth

stepping-b-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): RTL_FILES := $(STEPPING_B_RTL)
$(ECO_SYNTH_NETLIST): $(STEPPING_B_DIR)/rtl.stamp $(SYNTH_SDC) tools/synth.tcl $(SRAM_LIBS)
	$(call run-synthesis,$(ECO_DIR)/synth/run,$(FILTER_COLUMNS))
	cp $(ECO_DIR)/synth/run/luma_inter.v $@

# ----------------------------------------------------------------------------
# Netlist patch of the routed base revision
# ----------------------------------------------------------------------------
# The victim select block is synthesized on its own, for area, and the patch
# script joins it to the base netlist with the line and slot multiplexers
ECO_PATCH_DIR     := $(ECO_DIR)/patch
ECO_SELECT        := $(ECO_PATCH_DIR)/select/select.v
ECO_PATCH_NETLIST := $(ECO_PATCH_DIR)/luma_inter.v
ECO_CHANGES       := $(ECO_PATCH_DIR)/changes.tcl

.PHONY: eco-patch

$(ECO_SELECT): eco/stepping_b_select.sv $(SLOW_LIB)
	mkdir -p $(dir $@)
	$(GATESYN) --top stepping_b_select --lib $(SLOW_LIB) --dont-use 'sky130_fd_sc_hd__probe*' \
	  --dont-use 'sky130_fd_sc_hd__lpflow_*' --threads $(THREADS) -o $@ $< > $(dir $@)synth.log 2>&1 \
	  || (tail -20 $(dir $@)synth.log; exit 1)
	grep FLOW-040 $(dir $@)synth.log

eco-patch: $(ECO_PATCH_NETLIST)

$(ECO_PATCH_NETLIST): $(ECO_SELECT) $(ECO_SYNTH_NETLIST) $(LAYOUT_FINAL)/luma_inter.v scripts/eco_patch.py scripts/eco_cones.py
	python3 scripts/eco_patch.py --liberty $(SLOW_LIB) --base $(LAYOUT_FINAL)/luma_inter.v --select $(ECO_SELECT) \
	  --changed $(ECO_SYNTH_NETLIST) --netlist $@.tmp --changes $(ECO_CHANGES) --max-cells $(ECO_MAX_CELLS) \
	  --report $(ECO_PATCH_DIR)/report.txt > $(ECO_PATCH_DIR)/run.log 2>&1; status=$$?; tail -n 1 $(ECO_PATCH_DIR)/run.log; \
	  test $$status -eq 0 && mv $@.tmp $@

# ----------------------------------------------------------------------------
# Changed cones against the routed base revision
# ----------------------------------------------------------------------------
# The resynthesized cones are 2,715 cells, against the limit of 300, which
# is why the ECO takes the netlist patch instead
ECO_CONES_DIR := $(ECO_DIR)/cones

.PHONY: eco-cones eco

eco-cones: $(ECO_SYNTH_NETLIST) $(LAYOUT_FINAL)/luma_inter.v scripts/eco_cones.py
	mkdir -p $(ECO_CONES_DIR)
	python3 scripts/eco_cones.py --liberty $(SLOW_LIB) --base $(LAYOUT_FINAL)/luma_inter.v \
	  --changed $(ECO_SYNTH_NETLIST) --max-cells $(ECO_MAX_CELLS) --report $(ECO_CONES_DIR)/report.txt \
	  > $(ECO_CONES_DIR)/run.log 2>&1; status=$$?; tail -n 1 $(ECO_CONES_DIR)/run.log; exit $$status

# ----------------------------------------------------------------------------
# Layout of the patch on the routed base database, run by laypnr
# ----------------------------------------------------------------------------
# The run is redone only when the content of its inputs changes, whatever
# their dates
ECO_LAYOUT      := $(ECO_DIR)/layout
ECO_RESULTS     := $(ECO_LAYOUT)/results
ECO_FINAL       := $(ECO_LAYOUT)/final
ECO_PLATFORM    := $(FLOW_HOME)/platforms/$(PLATFORM)
ECO_LAYOUT_SUMS := $(ECO_CHANGES) flow/eco_stepping_b.tcl flow/padding.tcl \
                   $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc

$(ECO_RESULTS)/inputs.sha256: $(ECO_PATCH_NETLIST) FORCE
	mkdir -p $(ECO_RESULTS)
	(for file in $(ECO_LAYOUT_SUMS); do sha256sum < $$file; done) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/inputs.sha256
	mkdir -p $(ECO_LAYOUT)/reports
	LAYOUT_THREADS=$(LAYOUT_THREADS) BASE_ODB=$(LAYOUT_RESULTS)/6_final.odb BASE_SDC=$(LAYOUT_RESULTS)/6_final.sdc \
	PLATFORM_DIR=$(ECO_PLATFORM) RCX_RULES=$(ECO_PLATFORM)/rcx_patterns.rules FLOW_DIR=$(FLOW_DIR) \
	ECO_CHANGES=$(ECO_CHANGES) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_LAYOUT)/reports ECO_MAX_CELLS=$(ECO_MAX_CELLS) \
	  $(OPENROAD_EXE) -no_init -exit flow/eco_stepping_b.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || (tail -30 $(ECO_LAYOUT)/eco.log; exit 1)
	grep -E '^ECO:|^worst slack|^tns' $(ECO_LAYOUT)/eco.log

# The flow's layer properties name their LEFs relative to the base results,
# so the copy names them by full path
$(ECO_LAYOUT)/klayout.lyt: $(LAYOUT_DIR)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base/klayout.lyt
	sed -e 's|\(\.\./\)*opt/|/opt/|g' -e 's|\(\.\./\)*objects/|$(LAYOUT_DIR)/objects/|g' \
	    -e 's|\(\.\./\)*views/|$(LAYOUT_DIR)/views/|g' $< > $@

$(ECO_FINAL)/luma_inter.gds: $(ECO_RESULTS)/6_final.def $(ECO_LAYOUT)/klayout.lyt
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
# Equivalence of a netlist with the stepping B RTL
# ----------------------------------------------------------------------------
# The job of the placed netlist: scan held off, scan outputs taken off both
# sides, and the stages of both syntheses as hints, since a patched netlist
# keeps most of the base structure. $(1) netlist, $(2) real folder.
define eco-eqcheck
	rm -rf $(2)
	mkdir -p $(2)/in
	python3 scripts/remove_output_port.py $(1) scan_out $(2)/in/luma_inter.v
	cp $(SLOW_LIB) $(SRAM_LIBS) $(2)/in/
	cp -r $(ECO_DIR)/synth/run/stages $(2)/in/stages
	cp -r build/synth/run/stages $(2)/in/base_stages
	$(GATESYN) ref --top luma_inter -G FILTER_COLUMNS=$(FILTER_COLUMNS) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) \
	  --remove-port scan_out --threads $(THREADS) -o $(2)/in/reference.v --findings $(2)/in/reference.findings \
	  $(STEPPING_B_RTL) > $(2)/reference.log 2>&1 || (cat $(2)/reference.log; exit 1)
	sed -e 's/^budget_wall_s: .*/budget_wall_s: $(ECO_EQCHECK_BUDGET)/' \
	    -e "s|^hints: .*|hints: ['in/stages', 'in/base_stages']|" tools/eqcheck_synth.yaml > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; \
	  tail -5 eqcheck.log; echo "eqcheck exit $$(cat status)"
endef

ECO_EQCHECK_BUDGET := 10800
ECO_FINAL_NETLIST  := $(ECO_DIR)/layout/final/luma_inter.v
EQCHECK_ECO_PATCH  := $(BUILD_DIR)/stepping_b/eqcheck_eco_patch
EQCHECK_ECO       := $(BUILD_DIR)/stepping_b/eqcheck_eco
EQCHECK_ECO_BAD   := $(BUILD_DIR)/stepping_b/eqcheck_eco_bad

.PHONY: equivalence-eco equivalence-eco-patch equivalence-eco-bad

equivalence-eco: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call eco-eqcheck,$(ECO_FINAL_NETLIST),$(EQCHECK_ECO))
	test "$$(cat $(EQCHECK_ECO)/status)" -eq 0

equivalence-eco-patch: $(ECO_PATCH_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call eco-eqcheck,$(ECO_PATCH_NETLIST),$(EQCHECK_ECO_PATCH))
	test "$$(cat $(EQCHECK_ECO_PATCH)/status)" -eq 0

# The base revision's final netlist must be found not equal (exit 1) to the
# stepping B RTL
equivalence-eco-bad: $(LAYOUT_FINAL)/luma_inter.v $(ECO_SYNTH_NETLIST)
	$(call eco-eqcheck,$(LAYOUT_FINAL)/luma_inter.v,$(EQCHECK_ECO_BAD))
	test "$$(cat $(EQCHECK_ECO_BAD)/status)" -eq 1
