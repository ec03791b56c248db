# ============================================================================
# layout.mk : layout targets from floorplan to GDS, run by laypnr
# ============================================================================
LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL       := /bin/bash

include $(LAYOUT_ROOT)/flow/config.mk
include $(LAYOUT_ROOT)/flow/views.mk

LAYPNR         ?= laypnr
OPENROAD_EXE   ?= $(shell command -v $(LAYPNR))
LAYOUT_DIR     ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_THREADS ?= 4
LAYOUT_RESULTS  = $(LAYOUT_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LAYOUT_FINAL    = $(LAYOUT_DIR)/final
PLACED_DEF      = $(LAYOUT_DIR)/luma_inter_placed.def
CTS_DEF         = $(LAYOUT_DIR)/luma_inter_cts.def

include $(LAYOUT_ROOT)/flow/checks.mk

# ----------------------------------------------------------------------------
# Inputs of each stage
# ----------------------------------------------------------------------------
# Stage inputs, checked by content
LAYOUT_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn \
                3_1_place_gp_skip_io 3_2_place_iop 3_5_place_dp 4_1_cts 5_1_grt

STAGE_INPUTS_1_synth              = $(SYNTH_NETLIST_FILES) $(LAYOUT_SDC_FILE) $(SRAM_LEFS) \
                                    $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)
STAGE_INPUTS_2_1_floorplan        = $(FLOW_DIR)/config.mk $(FLOW_DIR)/scan_replace.tcl
STAGE_INPUTS_2_2_floorplan_macro  = $(FLOW_DIR)/macro_placement.tcl $(FLOW_DIR)/blockages.tcl
STAGE_INPUTS_2_4_floorplan_pdn    = $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_check.tcl
STAGE_INPUTS_3_1_place_gp_skip_io = $(FLOW_DIR)/regions.tcl $(FLOW_DIR)/scan_stitch.tcl
STAGE_INPUTS_3_2_place_iop        = $(FLOW_DIR)/pins.tcl
STAGE_INPUTS_3_5_place_dp         = $(FLOW_DIR)/padding.tcl
STAGE_INPUTS_4_1_cts              = $(FLOW_DIR)/padding.tcl $(FLOW_DIR)/cts_prepare.tcl $(FLOW_DIR)/cts_repair.tcl
STAGE_INPUTS_5_1_grt              = $(FLOW_DIR)/padding.tcl $(FLOW_DIR)/pre_global_route.tcl $(FLOW_DIR)/global_route.tcl \
                                    $(FLOW_DIR)/sram_inputs.tcl $(FLOW_DIR)/post_global_route.tcl \
                                    $(FLOW_DIR)/input_hold.tcl $(FLOW_DIR)/antennas.tcl

LAYOUT_INPUTS = $(sort $(foreach stage,$(LAYOUT_STAGES),$(STAGE_INPUTS_$(stage))))

# Command-line settings by stage
STAGE_SETTINGS_4_1_cts = $(LAYPNR_CTS_ARGS)

# Leave comment and blank lines out of the sum, so that a reworded comment
# redoes no stage
stage-sum = (for file in $(STAGE_INPUTS_$(1)); do \
               sed '/^[[:space:]]*\#/d; /^[[:space:]]*$$/d' $$file | sha256sum || exit 1; \
             done; echo '$(STAGE_SETTINGS_$(1))') | sha256sum | cut -c1-64

# ----------------------------------------------------------------------------
# laypnr tree options
# ----------------------------------------------------------------------------
# Bound the skew tightly, since laypnr's tree builder otherwise spends it on
# timing and the port budgets count from the mean arrival. -no_tree_balance
# stops reg_clk's tree from waiting 1.8 ns for clk's over crossings that the
# SDC already exempts. -clone_clock_gates puts copies of a clock gate beside
# the groups of its registers, so that the subtrees behind the gates are
# short and the trunk is balanced at the gates' inputs.
LAYPNR_CTS_ARGS = -max_skew 0.15 -no_tree_balance -clone_clock_gates

# Mark the inputs and the netlist and SDC copies old (-o), so that a stage is
# redone only when its database is removed or an earlier one is newer. The
# flow's check-klayout is phony and would merge the GDS on every call.
LAYOUT_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
                WORK_HOME=$(LAYOUT_DIR) \
                OPENROAD_EXE=$(OPENROAD_EXE) \
                YOSYS_EXE=$(shell command -v yosys) \
                NUM_CORES=$(LAYOUT_THREADS) \
                CTS_ARGS="$(LAYPNR_CTS_ARGS)" \
                -o $(LAYOUT_RESULTS)/1_2_yosys.v \
                -o $(LAYOUT_RESULTS)/1_2_yosys.sdc \
                -o check-klayout \
                $(addprefix -o ,$(LAYOUT_INPUTS))

# Checksums of finished stages
define write-stage-sums
	@set -o pipefail; $(foreach stage,$(LAYOUT_STAGES),\
	  if [ -f $(LAYOUT_RESULTS)/$(stage).odb ]; then \
	    $(call stage-sum,$(stage)) > $(LAYOUT_RESULTS)/$(stage).sha256 || exit 1; \
	  fi;)
endef

.PHONY: layout-inputs floorplan place cts global-route route final

# The flow names the netlist by its full path, synthesis by the project's
$(LAYOUT_ROOT)/build/synth/luma_inter.v: build/synth/luma_inter.v

# Netlist, SDC and stale stages
layout-inputs: layout-views $(SYNTH_NETLIST_FILES)
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $(SYNTH_NETLIST_FILES) $(LAYOUT_RESULTS)/1_2_yosys.v || cp $(SYNTH_NETLIST_FILES) $(LAYOUT_RESULTS)/1_2_yosys.v
	cmp -s $(LAYOUT_SDC_FILE) $(LAYOUT_RESULTS)/1_2_yosys.sdc || cp $(LAYOUT_SDC_FILE) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@set -o pipefail; $(foreach stage,$(LAYOUT_STAGES),\
	  sum=$$($(call stage-sum,$(stage))) || exit 1; \
	  if [ -f $(LAYOUT_RESULTS)/$(stage).odb ] && \
	     [ "$$sum" != "$$(cat $(LAYOUT_RESULTS)/$(stage).sha256 2>/dev/null)" ]; then \
	    echo "inputs of $(stage) changed, redo from it"; rm -f $(LAYOUT_RESULTS)/$(stage).odb; \
	  fi;)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
floorplan: layout-inputs
	$(LAYOUT_FLOW) floorplan
	$(write-stage-sums)

# Stage DEFs refreshed when stale
place: floorplan
	$(LAYOUT_FLOW) 3_3_place_gp
	$(write-stage-sums)
	[ $(PLACED_DEF) -nt $(LAYOUT_RESULTS)/3_3_place_gp.odb ] || \
	  ODB_FILE=$(LAYOUT_RESULTS)/3_3_place_gp.odb DEF_FILE=$(PLACED_DEF) \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

cts: place
	$(LAYOUT_FLOW) cts
	$(write-stage-sums)
	[ $(CTS_DEF) -nt $(LAYOUT_RESULTS)/4_cts.odb ] || \
	  ODB_FILE=$(LAYOUT_RESULTS)/4_cts.odb DEF_FILE=$(CTS_DEF) \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

# Global routing alone
global-route: cts
	$(LAYOUT_FLOW) grt
	$(write-stage-sums)

route: global-route
	$(LAYOUT_FLOW) route
	$(write-stage-sums)

# Copy the pin shapes from datatype 16 to the drawing datatype 20, since the
# DRC deck reads drawn metal only
final: route
	$(LAYOUT_FLOW) final
	$(write-stage-sums)
	mkdir -p $(LAYOUT_FINAL)
	[ $(LAYOUT_FINAL)/luma_inter.gds -nt $(LAYOUT_RESULTS)/6_final.gds ] || ( \
	  cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL)/luma_inter.def && \
	  cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_FINAL)/luma_inter.v && \
	  cp $(LAYOUT_RESULTS)/6_final.spef $(LAYOUT_FINAL)/luma_inter.spef && \
	  GDS_IN=$(LAYOUT_RESULTS)/6_final.gds GDS_OUT=$(LAYOUT_FINAL)/luma_inter.gds \
	    $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/copy_pin_shapes.py )
