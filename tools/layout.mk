# ============================================================================
# layout.mk : floorplan and placement targets run by laypnr
# ============================================================================
LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(LAYOUT_ROOT)/flow/config.mk
include $(LAYOUT_ROOT)/flow/views.mk

LAYPNR         ?= laypnr
OPENROAD_EXE   ?= $(shell command -v $(LAYPNR))
LAYOUT_DIR     ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_THREADS ?= 4
LAYOUT_RESULTS  = $(LAYOUT_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
PLACED_DEF      = $(LAYOUT_DIR)/luma_inter_placed.def

include $(LAYOUT_ROOT)/flow/checks.mk

# The netlist and SDC are copied in by hand and marked old, because the flow
# would otherwise rerun its synthesis steps on every call
LAYOUT_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
                WORK_HOME=$(LAYOUT_DIR) \
                OPENROAD_EXE=$(OPENROAD_EXE) \
                YOSYS_EXE=$(shell command -v yosys) \
                NUM_CORES=$(LAYOUT_THREADS) \
                -o $(LAYOUT_RESULTS)/1_2_yosys.v \
                -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-inputs layout-stale floorplan place

# A hook or setting newer than the database of its stage sends the flow back
# to that stage
HOOK_STAGES = config.mk:2_1_floorplan scan_replace.tcl:2_1_floorplan \
              macro_placement.tcl:2_2_floorplan_macro blockages.tcl:2_2_floorplan_macro \
              pdn.tcl:2_4_floorplan_pdn pdn_check.tcl:2_4_floorplan_pdn \
              scan_stitch.tcl:3_1_place_gp_skip_io \
              pins.tcl:3_2_place_iop

layout-stale:
	@for pair in $(HOOK_STAGES); do \
	  hook=$(FLOW_DIR)/$${pair%%:*}; database=$(LAYOUT_RESULTS)/$${pair##*:}.odb; \
	  if [ -f $$database ] && [ $$hook -nt $$database ]; then \
	    echo "$${pair%%:*} changed, redo from $${pair##*:}"; rm -f $$database; \
	  fi; \
	done

$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST_FILES)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(SDC_FILE)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

layout-inputs: layout-stale layout-views $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc

floorplan: layout-inputs
	$(LAYOUT_FLOW) floorplan

place: floorplan
	$(LAYOUT_FLOW) 3_3_place_gp
	ODB_FILE=$(LAYOUT_RESULTS)/3_3_place_gp.odb DEF_FILE=$(PLACED_DEF) \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
