# ============================================================================
# tools.mk : tool command lines for synthesis, lint and equivalence
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Router path for the flow
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

THREADS        ?= 4
FILTER_COLUMNS ?= 4

# Resolve the build link, since eqcheck refuses paths through it
BUILD_DIR := $(shell mkdir -p build && cd build && pwd -P)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
SKY130HD_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

SLOW_LIB    := $(SKY130HD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB    := $(SKY130HD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# Drop the SRAM Liberty's 0.04 ns slew limit on the address and mask pins,
# which no driver meets
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),build/synth/lib/$(macro)_TT_1p8V_25C.lib)

build/synth/lib/%.lib: $(SRAM_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SDC := constraints/luma_inter_func.sdc

# Synthesis run: $(1) folder, $(2) filter columns
define run-synthesis
	rm -rf $(1)
	mkdir -p $(1)
	SYNTH_OUT=$(1) FILTER_COLUMNS=$(2) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
	cat $(1)/summary.txt
endef

.PHONY: synth synth-columns lint equivalence-synth equivalence-synth-bad

# Base netlist
synth: build/synth/luma_inter.v

build/synth/luma_inter.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SRAM_LIBS)
	$(call run-synthesis,build/synth/run,$(FILTER_COLUMNS))
	cp build/synth/run/luma_inter.v $@

# Both interpolator widths
synth-columns: $(SRAM_LIBS)
	$(call run-synthesis,build/synth/columns_4,4)
	$(call run-synthesis,build/synth/columns_8,8)

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# Black boxes from cell models
LINT_CELLS := $(wildcard tb/models/*.v)

lint: $(RTL_FILES) $(LINT_CELLS)
	mkdir -p build/synth/lint
	for model in $(LINT_CELLS); do sed -n '/^module/,/);/p' $$model; echo endmodule; done > build/synth/lint/cells.v
	$(GATESYN) lint --top luma_inter --rules chip --portable --empty-blackboxes \
	  --ours build/synth/lint/cells.v --lists build/synth/lint/ --cases build/synth/lint/cases.txt \
	  $(RTL_FILES) > build/synth/lint/lint.log 2>&1; status=$$?; cat build/synth/lint/lint.log; exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ----------------------------------------------------------------------------
EQCHECK_SYNTH := $(BUILD_DIR)/eqcheck_synth

equivalence-synth: build/synth/luma_inter.v
	rm -rf $(EQCHECK_SYNTH)
	mkdir -p $(EQCHECK_SYNTH)/in
	cp build/synth/luma_inter.v $(SLOW_LIB) $(SRAM_LIBS) $(EQCHECK_SYNTH)/in/
	cp -r build/synth/run/stages $(EQCHECK_SYNTH)/in/stages
	$(GATESYN) ref --top luma_inter -G FILTER_COLUMNS=$(FILTER_COLUMNS) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) \
	  --threads $(THREADS) -o $(EQCHECK_SYNTH)/in/reference.v --findings $(EQCHECK_SYNTH)/in/reference.findings \
	  $(RTL_FILES) > $(EQCHECK_SYNTH)/reference.log 2>&1 || (cat $(EQCHECK_SYNTH)/reference.log; exit 1)
	cp tools/eqcheck_synth.yaml $(EQCHECK_SYNTH)/job.yaml
	cd $(EQCHECK_SYNTH) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; echo "eqcheck exit $$status"; exit $$status

# Bad input, cmd_ready tied low
EQCHECK_ALTERED := $(EQCHECK_SYNTH)/altered

equivalence-synth-bad: equivalence-synth
	rm -rf $(EQCHECK_ALTERED)
	mkdir -p $(EQCHECK_ALTERED)
	cp -r $(EQCHECK_SYNTH)/in $(EQCHECK_SYNTH)/job.yaml $(EQCHECK_ALTERED)/
	sed -i -e 's/\.\([XY]\)(cmd_ready)/.\1(cmd_ready_cut)/' -e '0,/^  wire /s//  wire cmd_ready_cut;\n  wire /' \
	  -e 's/^endmodule/  sky130_fd_sc_hd__conb_1 altered_tie (.LO(cmd_ready));\nendmodule/' $(EQCHECK_ALTERED)/in/luma_inter.v
	grep -q 'cmd_ready_cut)' $(EQCHECK_ALTERED)/in/luma_inter.v
	cd $(EQCHECK_ALTERED) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -1 eqcheck.log; echo "eqcheck exit $$status on the altered netlist"; test $$status -eq 1
