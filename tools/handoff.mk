# ============================================================================
# handoff.mk : hand-off views and constraints of a routed revision
# ============================================================================
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
RC_RULES_DIR    := $(PDK_ROOT)/sky130A/libs.tech/openlane

# Core period of each speed grade, from its limits
GRADE_80_PERIOD := $(shell python3 scripts/speed_grade.py signoff/luma_inter.limits.toml)
GRADE_90_PERIOD := $(shell python3 scripts/speed_grade.py signoff/luma_inter_90.limits.toml)

# Base revision sources
HANDOFF_BASE_DB    ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_BASE_FINAL ?= $(LAYOUT_FINAL)
HANDOFF_BASE_DIR   := $(HANDOFF_DIR)/base

# Corner libraries and RC rules
HANDOFF_LIBS_ss_100C_1v60 = $(SLOW_LIB_FILES)
HANDOFF_LIBS_ff_n40C_1v95 = $(FAST_LIB_FILES)
HANDOFF_LIBS_tt_025C_1v80 = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
                            $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
HANDOFF_RC_ss_100C_1v60   = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
HANDOFF_RC_tt_025C_1v80   = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
HANDOFF_RC_ff_n40C_1v95   = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

.PHONY: handoff handoff-base handoff-stepping-b handoff-bad handoff-input-hold-bad handoff-input-hold-run

handoff: handoff-base handoff-stepping-b

# Hand-off LEFs
HANDOFF_LEFS = $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

# $(1) corner, $(2) mode, $(3) view folder, $(4) final folder, $(5) core
# period. The resolved SDC is read back alone on the delivered netlist, which
# must give the same constraints and slacks.
define handoff-mode-sdc
	CORE_PERIOD_NS=$(5) VIEW_LEFS="$(HANDOFF_LEFS)" VIEW_DEF=$(4)/luma_inter.def VIEW_LIBS="$(HANDOFF_LIBS_$(1))" \
	  VIEW_SPEF=$(3)/luma_inter_$(1).spef VIEW_SDC=constraints/luma_inter_$(2).sdc \
	  VIEW_SDC_OUT=$(3)/luma_inter_$(2)_$(1).sdc VIEW_SLACK=$(3)/work/sdc_$(2)_$(1).source.txt \
	  openroad -no_init -threads $(LAYOUT_THREADS) -exit scripts/write_mode_sdc.tcl > $(3)/work/sdc_$(2)_$(1).source.log 2>&1 \
	  || (tail -20 $(3)/work/sdc_$(2)_$(1).source.log; exit 1)
	VIEW_LEFS="$(HANDOFF_LEFS)" VIEW_NETLIST=$(3)/luma_inter.v VIEW_LIBS="$(HANDOFF_LIBS_$(1))" \
	  VIEW_SPEF=$(3)/luma_inter_$(1).spef VIEW_SDC=$(3)/luma_inter_$(2)_$(1).sdc \
	  VIEW_SDC_OUT=$(3)/work/luma_inter_$(2)_$(1).readback.sdc VIEW_SLACK=$(3)/work/sdc_$(2)_$(1).readback.txt \
	  openroad -no_init -threads $(LAYOUT_THREADS) -exit scripts/write_mode_sdc.tcl > $(3)/work/sdc_$(2)_$(1).readback.log 2>&1 \
	  || (tail -20 $(3)/work/sdc_$(2)_$(1).readback.log; exit 1)

endef

# $(1) corner, $(2) database, $(3) view folder, $(4) final folder, $(5) core
# period, $(6) view folder of another grade whose parasitics serve, or
# empty. Extract with OpenROAD, because laypnr's own extraction gave 0.33 ns
# less setup slack than sign-off's. Write one corner a session, because with
# several corners loaded the fast view gets the slow clock-to-output.
define handoff-corner
	$(if $(6),cp $(6)/luma_inter_$(1).spef $(3)/luma_inter_$(1).spef,TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  MACRO_LEFS="$(SRAM_LEFS)" VIEW_DEF=$(4)/luma_inter.def VIEW_CORNER=$(1) \
	  VIEW_RC_RULES=$(HANDOFF_RC_$(1)) VIEW_SPEF=$(3)/luma_inter_$(1).spef \
	  openroad -no_init -threads $(LAYOUT_THREADS) -exit scripts/extract_views.tcl > $(3)/extract_$(1).log 2>&1 \
	  || (tail -20 $(3)/extract_$(1).log; exit 1))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff-mode-sdc,$(1),$(mode),$(3),$(4),$(5)))
	sed '/^set_driving_cell/d' $(3)/luma_inter_func_$(1).sdc > $(3)/work/luma_inter_func_views_$(1).sdc
	! grep -q set_driving_cell $(3)/work/luma_inter_func_views_$(1).sdc
	VIEW_DB=$(2) VIEW_DIR=$(3) VIEW_CORNER=$(1) VIEW_LIBS="$(HANDOFF_LIBS_$(1))" \
	  VIEW_SDC=$(3)/work/luma_inter_func_views_$(1).sdc \
	  $(OPENROAD_EXE) -no_init -threads $(LAYOUT_THREADS) -exit scripts/write_views.tcl > $(3)/views_$(1).log 2>&1 \
	  || (tail -20 $(3)/views_$(1).log; exit 1)

endef

# $(1) database, $(2) view folder, $(3) final folder, $(4) core period, $(5)
# view folder of another grade whose parasitics serve, or empty
define handoff-views
	rm -rf $(2)
	mkdir -p $(2)/work
	VIEW_DB=$(1) VIEW_DIR=$(2) $(OPENROAD_EXE) -no_init -exit scripts/write_abstract.tcl > $(2)/abstract.log 2>&1 \
	  || (tail -20 $(2)/abstract.log; exit 1)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff-corner,$(corner),$(1),$(2),$(3),$(4),$(5)))
	cp $(3)/luma_inter.gds $(2)/luma_inter.gds
	python3 scripts/check_views.py --period $(4) $(2) $(3)/luma_inter.def
	$(foreach mode,$(HANDOFF_MODES),$(call handoff-input-hold,$(2),$(3),$(mode),$(2)/luma_inter_$(mode)_ff_n40C_1v95.sdc))
endef

# $(1) view folder, $(2) final folder, $(3) mode, $(4) mode SDC. Inputs
# must meet hold at ff with an ideal edge, since the models leave the
# driver to the top level.
define handoff-input-hold
	sed '/^set_driving_cell/d' $(4) > $(1)/work/input_hold_$(3).sdc
	TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  MACRO_LEFS="$(SRAM_LEFS)" VIEW_DEF=$(2)/luma_inter.def VIEW_LIBS="$(FAST_LIB_FILES)" \
	  VIEW_SPEF=$(1)/luma_inter_ff_n40C_1v95.spef VIEW_SDC=$(1)/work/input_hold_$(3).sdc \
	  openroad -no_init -threads $(LAYOUT_THREADS) -exit scripts/check_input_hold.tcl > $(1)/work/input_hold_$(3).log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL' $(1)/work/input_hold_$(3).log; test $$status -eq 0

endef

# Base revision views
handoff-base: final
	$(call handoff-views,$(HANDOFF_BASE_DB),$(HANDOFF_BASE_DIR),$(HANDOFF_BASE_FINAL),$(GRADE_80_PERIOD),)
	$(call handoff-views,$(HANDOFF_BASE_DB),$(HANDOFF_BASE_DIR)_90,$(HANDOFF_BASE_FINAL),$(GRADE_90_PERIOD),$(HANDOFF_BASE_DIR))

# Stepping B views
HANDOFF_STEPPING_B_DIR := $(HANDOFF_DIR)/stepping_b

handoff-stepping-b: eco
	$(call handoff-views,$(ECO_RESULTS)/6_final.odb,$(HANDOFF_STEPPING_B_DIR),$(ECO_FINAL),$(GRADE_80_PERIOD),)
	$(call handoff-views,$(ECO_RESULTS)/6_final.odb,$(HANDOFF_STEPPING_B_DIR)_90,$(ECO_FINAL),$(GRADE_90_PERIOD),$(HANDOFF_STEPPING_B_DIR))

# Four bad view sets
HANDOFF_BAD_CASES = bad_corner bad_pin bad_sdc bad_revision

handoff-bad:
	rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_BAD_CASES))
	cp -r $(HANDOFF_BASE_DIR) $(HANDOFF_DIR)/bad_corner
	sed 's/^library (luma_inter_ss_100C_1v60)/library (luma_inter_ff_n40C_1v95)/' \
	  $(HANDOFF_BASE_DIR)/luma_inter_ss_100C_1v60.lib > $(HANDOFF_DIR)/bad_corner/luma_inter_ff_n40C_1v95.lib
	! python3 scripts/check_views.py --period $(GRADE_80_PERIOD) $(HANDOFF_DIR)/bad_corner $(HANDOFF_BASE_FINAL)/luma_inter.def > $(HANDOFF_DIR)/bad_corner.txt
	grep 'FAIL clock-to-output of pred_valid is not ordered' $(HANDOFF_DIR)/bad_corner.txt
	cp -r $(HANDOFF_BASE_DIR) $(HANDOFF_DIR)/bad_pin
	sed '/^  PIN pred_last$$/,/^  END pred_last$$/d' $(HANDOFF_BASE_DIR)/luma_inter.lef > $(HANDOFF_DIR)/bad_pin/luma_inter.lef
	! python3 scripts/check_views.py --period $(GRADE_80_PERIOD) $(HANDOFF_DIR)/bad_pin $(HANDOFF_BASE_FINAL)/luma_inter.def > $(HANDOFF_DIR)/bad_pin.txt
	grep 'FAIL the LEF pins differ' $(HANDOFF_DIR)/bad_pin.txt
	cp -r $(HANDOFF_BASE_DIR) $(HANDOFF_DIR)/bad_sdc
	cp constraints/luma_inter_shift.sdc $(HANDOFF_DIR)/bad_sdc/luma_inter_shift_tt_025C_1v80.sdc
	! python3 scripts/check_views.py --period $(GRADE_80_PERIOD) $(HANDOFF_DIR)/bad_sdc $(HANDOFF_BASE_FINAL)/luma_inter.def > $(HANDOFF_DIR)/bad_sdc.txt
	grep 'FAIL luma_inter_shift_tt_025C_1v80.sdc line [0-9]* sources or opens a file (source)' $(HANDOFF_DIR)/bad_sdc.txt
	grep 'FAIL luma_inter_shift_tt_025C_1v80.sdc line [0-9]* names the path /opt/signoff/sdc.tcl, outside' $(HANDOFF_DIR)/bad_sdc.txt
	cp -r $(HANDOFF_STEPPING_B_DIR) $(HANDOFF_DIR)/bad_revision
	cp $(HANDOFF_BASE_DIR)/luma_inter.v $(HANDOFF_DIR)/bad_revision/luma_inter.v
	! python3 scripts/check_views.py --period $(GRADE_80_PERIOD) $(HANDOFF_DIR)/bad_revision $(ECO_FINAL)/luma_inter.def > $(HANDOFF_DIR)/bad_revision.txt
	grep 'FAIL' $(HANDOFF_DIR)/bad_revision.txt

# Bad input for the input hold check, one input arriving 1 ns before the
# clock edge
handoff-input-hold-bad:
	rm -rf $(HANDOFF_DIR)/bad_input_hold
	mkdir -p $(HANDOFF_DIR)/bad_input_hold/work
	cp $(HANDOFF_BASE_DIR)/luma_inter_ff_n40C_1v95.spef $(HANDOFF_DIR)/bad_input_hold/
	cp $(HANDOFF_BASE_DIR)/luma_inter_func_ff_n40C_1v95.sdc $(HANDOFF_DIR)/bad_input_hold/
	echo 'set_input_delay -clock clk -min -1.0 -add_delay [get_ports {fabric_rsp_valid}]' \
	  >> $(HANDOFF_DIR)/bad_input_hold/luma_inter_func_ff_n40C_1v95.sdc
	! $(MAKE) --no-print-directory handoff-input-hold-run HOLD_VIEWS=$(HANDOFF_DIR)/bad_input_hold
	grep '^FAIL  input_hold_func.sdc worst input hold' $(HANDOFF_DIR)/bad_input_hold/work/input_hold_func.log

handoff-input-hold-run:
	$(call handoff-input-hold,$(HOLD_VIEWS),$(HANDOFF_BASE_FINAL),func,$(HOLD_VIEWS)/luma_inter_func_ff_n40C_1v95.sdc)
