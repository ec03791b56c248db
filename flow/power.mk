# ============================================================================
# power.mk : power, area and clock-gating measurement of a layout
# ============================================================================
POWER_DIR     ?= build/power
POWER_RUN     ?= $(POWER_DIR)/signoff
POWER_LAYOUT  ?= $(LAYOUT_DIR)
POWER_RESULTS  = $(POWER_LAYOUT)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
POWER_STAGES   = 2_1_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route
CELL_LEF      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Origin of a repair cell is the first stage that holds it
STAGE_NAME_2_1_floorplan     = floorplan
STAGE_NAME_3_3_place_gp      = global placement
STAGE_NAME_3_4_place_resized = placement
STAGE_NAME_4_1_cts           = clock tree stage
STAGE_NAME_5_1_grt           = global route
STAGE_NAME_5_2_route         = detailed route

POWER_BREAKDOWN = python3 scripts/power_breakdown.py \
                    --def $(POWER_LAYOUT)/final/luma_inter.def \
                    --lef $(CELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) \
                    --synthesis $(SYNTH_NETLIST_FILES) \
                    --limits signoff/luma_inter.limits.toml \
                    $(foreach stage,$(POWER_STAGES),--stage "$(STAGE_NAME_$(stage))=$(POWER_DIR)/stages/$(stage).txt")

.PHONY: power-report power-report-bad gating-coverage-bad

# ----------------------------------------------------------------------------
# Power check on the layout, then breakdown and coverage
# ----------------------------------------------------------------------------
power-report:
	mkdir -p $(POWER_DIR)/stages
	$(SIGNOFF) run $(CONFIG) --only power -D layout=$(POWER_LAYOUT)/final --out $(POWER_RUN)
	$(foreach stage,$(POWER_STAGES),\
	  STAGE_DB=$(POWER_RESULTS)/$(stage).odb NAMES_FILE=$(POWER_DIR)/stages/$(stage).txt \
	    $(OPENROAD_EXE) -no_init -exit scripts/stage_instances.tcl > $(POWER_DIR)/stages/$(stage).log 2>&1 &&) true
	$(POWER_BREAKDOWN) --signoff $(POWER_RUN) --json $(POWER_DIR)/breakdown.json > $(POWER_DIR)/breakdown.txt
	python3 scripts/gating_coverage.py $(POWER_LAYOUT)/final/luma_inter.v --json $(POWER_DIR)/coverage.json \
	  > $(POWER_DIR)/coverage.txt
	cat $(POWER_DIR)/breakdown.txt $(POWER_DIR)/coverage.txt

# Bad input, a power table that lost its first instance
power-report-bad:
	rm -rf $(POWER_DIR)/bad && mkdir -p $(POWER_DIR)/bad/power
	cp $(POWER_RUN)/report.json $(POWER_DIR)/bad/
	sed 2d $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/bad/power/instances.tsv
	! cmp -s $(POWER_RUN)/power/instances.tsv $(POWER_DIR)/bad/power/instances.tsv
	! $(POWER_BREAKDOWN) --signoff $(POWER_DIR)/bad > $(POWER_DIR)/bad/breakdown.log
	grep 'FAIL: 1 DEF instances have no power row' $(POWER_DIR)/bad/breakdown.log

# Bad input, a clock gate whose output is cut off from its flops
gating-coverage-bad:
	mkdir -p $(POWER_DIR)/bad
	sed '0,/\.GCLK(\([^)]*\))/s//.GCLK(\1_cut)/' $(POWER_LAYOUT)/final/luma_inter.v > $(POWER_DIR)/bad/gate_cut.v
	! cmp -s $(POWER_LAYOUT)/final/luma_inter.v $(POWER_DIR)/bad/gate_cut.v
	! python3 scripts/gating_coverage.py $(POWER_DIR)/bad/gate_cut.v > $(POWER_DIR)/bad/coverage.log
	grep 'FAIL: clock of flop .* neither a clock port nor a clock gate' $(POWER_DIR)/bad/coverage.log
