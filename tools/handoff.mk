# ============================================================================
# handoff.mk : hand-off views of a routed revision, written by laypnr
# ============================================================================
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_DIR    := $(PDK_ROOT)/sky130A/libs.tech/openlane

# Each revision's views come from its routed database and final files
HANDOFF_BASE_DB  := $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_BASE_DIR := $(HANDOFF_DIR)/base

HANDOFF_LIBS_ss_100C_1v60 = $(SLOW_LIB_FILES)
HANDOFF_LIBS_ff_n40C_1v95 = $(FAST_LIB_FILES)
HANDOFF_LIBS_tt_025C_1v80 = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
                            $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
HANDOFF_RC_ss_100C_1v60   = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
HANDOFF_RC_tt_025C_1v80   = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
HANDOFF_RC_ff_n40C_1v95   = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

.PHONY: handoff handoff-base handoff-bad

handoff: handoff-base

# $(1) database, $(2) view folder, $(3) final folder. The parasitics are
# extracted by OpenROAD from the final DEF, because laypnr's own extraction
# gave 0.33 ns less setup slack than sign-off's on the same layout. The
# timing views are written by laypnr one corner a session, because with
# several corners loaded the fast view gets the slow clock-to-output.
define handoff-views
	rm -rf $(2)
	mkdir -p $(2)
	sed '/^set_driving_cell/d' constraints/luma_inter_func.sdc > $(2)/luma_inter_func_views.sdc
	! grep -q set_driving_cell $(2)/luma_inter_func_views.sdc
	VIEW_DB=$(1) VIEW_DIR=$(2) $(OPENROAD_EXE) -no_init -exit scripts/write_abstract.tcl > $(2)/abstract.log 2>&1 \
	  || (tail -20 $(2)/abstract.log; exit 1)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  MACRO_LEFS="$(SRAM_LEFS)" VIEW_DEF=$(3)/luma_inter.def VIEW_CORNER=$(corner) \
	  VIEW_RC_RULES=$(HANDOFF_RC_$(corner)) VIEW_SPEF=$(2)/luma_inter_$(corner).spef \
	  openroad -no_init -threads $(LAYOUT_THREADS) -exit scripts/extract_views.tcl > $(2)/extract_$(corner).log 2>&1 \
	  || (tail -20 $(2)/extract_$(corner).log; exit 1);\
	  VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_CORNER=$(corner) VIEW_LIBS="$(HANDOFF_LIBS_$(corner))" \
	  VIEW_SDC=$(2)/luma_inter_func_views.sdc \
	  $(OPENROAD_EXE) -no_init -threads $(LAYOUT_THREADS) -exit scripts/write_views.tcl > $(2)/views_$(corner).log 2>&1 \
	  || (tail -20 $(2)/views_$(corner).log; exit 1);)
	cp $(3)/luma_inter.gds $(2)/luma_inter.gds
	cp constraints/luma_inter_func.sdc constraints/luma_inter_shift.sdc $(2)/
	python3 scripts/check_views.py $(2) $(3)/luma_inter.def
endef

handoff-base: final
	$(call handoff-views,$(HANDOFF_BASE_DB),$(HANDOFF_BASE_DIR),$(LAYOUT_FINAL))

# A fast view written with the slow corner's delays, and an abstract that
# lost a pin, must each fail the view check
handoff-bad:
	rm -rf $(HANDOFF_DIR)/bad_corner $(HANDOFF_DIR)/bad_pin
	cp -r $(HANDOFF_BASE_DIR) $(HANDOFF_DIR)/bad_corner
	sed 's/^library (luma_inter_ss_100C_1v60)/library (luma_inter_ff_n40C_1v95)/' \
	  $(HANDOFF_BASE_DIR)/luma_inter_ss_100C_1v60.lib > $(HANDOFF_DIR)/bad_corner/luma_inter_ff_n40C_1v95.lib
	! python3 scripts/check_views.py $(HANDOFF_DIR)/bad_corner $(LAYOUT_FINAL)/luma_inter.def > $(HANDOFF_DIR)/bad_corner.txt
	grep 'FAIL clock-to-output of pred_valid is not ordered' $(HANDOFF_DIR)/bad_corner.txt
	cp -r $(HANDOFF_BASE_DIR) $(HANDOFF_DIR)/bad_pin
	sed '/^  PIN pred_last$$/,/^  END pred_last$$/d' $(HANDOFF_BASE_DIR)/luma_inter.lef > $(HANDOFF_DIR)/bad_pin/luma_inter.lef
	! python3 scripts/check_views.py $(HANDOFF_DIR)/bad_pin $(LAYOUT_FINAL)/luma_inter.def > $(HANDOFF_DIR)/bad_pin.txt
	grep 'FAIL the LEF pins differ' $(HANDOFF_DIR)/bad_pin.txt
