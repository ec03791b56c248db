# ============================================================================
# checks.mk : checks, timing, clock figures and picture of the layout
# ============================================================================
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)/lef
CHECK_DIR        = $(LAYOUT_DIR)/checks
FLOORPLAN_STAGE ?= placed
FLOORPLAN_CHECK  = FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
                   SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
                   openroad -no_init -exit $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad layout-picture report-placed-timing core-area report-clock-tree report-clock-tree-bad report-clock-tree-hit-bad \
        scan-enable scan-enable-bad report-setup-units

# Floorplan check
check-floorplan:
	PLACED_DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK)

# Bad bank and register placements
check-floorplan-bad:
	mkdir -p $(CHECK_DIR)
	sed '/gen_bank[^0-9]*0[^0-9].*sky130_sram/s/) FS /) N /' $(PLACED_DEF) > $(CHECK_DIR)/bank_turned.def
	! cmp -s $(PLACED_DEF) $(CHECK_DIR)/bank_turned.def
	! PLACED_DEF=$(CHECK_DIR)/bank_turned.def $(FLOORPLAN_CHECK) > $(CHECK_DIR)/bank_turned.log 2>&1
	grep '^FAIL  read_ports .*gen_bank.*0' $(CHECK_DIR)/bank_turned.log
	sed '0,/^ *- u_interpolator\./s/^\( *- u_interpolator\.[^ ]* [^ ]* + PLACED ( \)[0-9]*/\11500000/' \
	  $(PLACED_DEF) > $(CHECK_DIR)/interpolator_west.def
	! cmp -s $(PLACED_DEF) $(CHECK_DIR)/interpolator_west.def
	! PLACED_DEF=$(CHECK_DIR)/interpolator_west.def $(FLOORPLAN_CHECK) > $(CHECK_DIR)/interpolator_west.log 2>&1
	grep '^FAIL  east_units .*cells west of it 1, members outside the region 1 u_interpolator' $(CHECK_DIR)/interpolator_west.log

# Picture of the routed design
PICTURE_DEF ?= $(LAYOUT_FINAL)/luma_inter.def

layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) \
	  TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
	  SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  PICTURE=$(LAYOUT_ROOT)/doc/layout.png \
	  openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_picture.tcl

# Slow-corner timing after placement
report-placed-timing:
	mkdir -p $(CHECK_DIR)
	PLACED_DEF=$(PLACED_DEF) \
	  TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
	  SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  TIMING_SDC=$(SDC_FILE) \
	  SETRC_TCL=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl \
	  openroad -no_init -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/scripts/report_placed_timing.tcl \
	  > $(CHECK_DIR)/placed_timing.txt 2>&1
	grep -A1 '^tns\|^wns\|^worst slack' $(CHECK_DIR)/placed_timing.txt

# Die and core sizing
core-area: $(SYNTH_NETLIST_FILES)
	mkdir -p $(CHECK_DIR)
	TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
	  SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  NETLIST=$(SYNTH_NETLIST_FILES) \
	  openroad -no_init -exit $(LAYOUT_ROOT)/scripts/core_area.tcl > $(CHECK_DIR)/core_area.txt 2>&1
	grep -A6 '^cells ' $(CHECK_DIR)/core_area.txt

# Clock tree figures
CLOCK_DEF        ?= $(CTS_DEF)
CLOCK_PARASITICS ?= placement

report-clock-tree:
	mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	  CORNER=$$corner CORNER_LIBS="$$libs" LAYOUT_DEF=$(CLOCK_DEF) PARASITICS=$(CLOCK_PARASITICS) \
	    TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
	    SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	    TIMING_SDC=$(SDC_FILE) \
	    SETRC_TCL=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl \
	    openroad -no_init -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/scripts/report_clock_tree.tcl \
	    > $(CHECK_DIR)/clock_tree_$$corner.txt 2>&1; status=$$?; \
	  grep '^corner\|^clock \|^levels\|^gated\|^ports\|^sram\|^hit \|^FAIL\|^clock tree report' $(CHECK_DIR)/clock_tree_$$corner.txt; \
	  test $$status -eq 0 || exit 1; \
	done

# Bad input without a tree
report-clock-tree-bad:
	mkdir -p $(CHECK_DIR)
	! CORNER=slow CORNER_LIBS="$(SLOW_LIB_FILES)" LAYOUT_DEF=$(PLACED_DEF) PARASITICS=placement \
	    TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
	    SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	    TIMING_SDC=$(SDC_FILE) \
	    SETRC_TCL=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl \
	    openroad -no_init -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/scripts/report_clock_tree.tcl \
	    > $(CHECK_DIR)/clock_tree_untreed.txt 2>&1
	grep '^FAIL  clock clk has no tree' $(CHECK_DIR)/clock_tree_untreed.txt

# Bad input, hit registers moved to the die's south-west corner, far from
# their clock buffers
report-clock-tree-hit-bad:
	mkdir -p $(CHECK_DIR)
	sed '/^ *- u_fetch_unit\.u_lookup_loop\.line_hit/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 100000 100000 )/' \
	  $(CTS_DEF) > $(CHECK_DIR)/hit_far.def
	! cmp -s $(CTS_DEF) $(CHECK_DIR)/hit_far.def
	! CORNER=slow CORNER_LIBS="$(SLOW_LIB_FILES)" LAYOUT_DEF=$(CHECK_DIR)/hit_far.def PARASITICS=placement \
	    TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
	    SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	    TIMING_SDC=$(SDC_FILE) \
	    SETRC_TCL=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl \
	    openroad -no_init -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/scripts/report_clock_tree.tcl \
	    > $(CHECK_DIR)/clock_tree_hit_far.txt 2>&1
	grep '^FAIL  hit ' $(CHECK_DIR)/clock_tree_hit_far.txt

# scan_en in the shift mode at the slow corner
FINAL_SPEF      ?= $(LAYOUT_FINAL)/luma_inter.spef
SCAN_ENABLE_DIR  = $(CHECKS_DIR)/scan_enable
SCAN_ENABLE      = TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
                   SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
                   MACRO_LEFS="$(SRAM_LEFS)" CORNER_LIBS="$(SLOW_LIB_FILES)" LAYOUT_SPEF=$(FINAL_SPEF) \
                   SHIFT_SDC=$(LAYOUT_ROOT)/constraints/luma_inter_shift.sdc \
                   openroad -no_init -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/scripts/check_scan_enable.tcl

# A warning while reading the layout fails the run too
scan-enable: $(SRAM_SLOW_LIBS) $(SRAM_LEFS)
	mkdir -p $(SCAN_ENABLE_DIR)
	LAYOUT_DEF=$(FINAL_DEF) CHECK_OUT=$(SCAN_ENABLE_DIR) $(SCAN_ENABLE) > $(SCAN_ENABLE_DIR)/scan_enable.log 2>&1; \
	  status=$$?; grep '^clk period\|^scan_en at\|^latest\|^worst\|^PASS\|^FAIL' $(SCAN_ENABLE_DIR)/scan_enable.log; \
	  test $$status -eq 0
	! grep -i '^\[warning\|^\[error\|^warning\|^error' $(SCAN_ENABLE_DIR)/scan_enable.log

# Bad input, the first SCE pin in the DEF's nets left open
scan-enable-bad: $(SRAM_SLOW_LIBS) $(SRAM_LEFS)
	mkdir -p $(SCAN_ENABLE_DIR)_bad
	sed '0,/ SCE )/{s/ ( [^ ()]* SCE )//}' $(FINAL_DEF) > $(SCAN_ENABLE_DIR)_bad/luma_inter.def
	! cmp -s $(FINAL_DEF) $(SCAN_ENABLE_DIR)_bad/luma_inter.def
	! LAYOUT_DEF=$(SCAN_ENABLE_DIR)_bad/luma_inter.def CHECK_OUT=$(SCAN_ENABLE_DIR)_bad $(SCAN_ENABLE) \
	  > $(SCAN_ENABLE_DIR)_bad/scan_enable.log 2>&1
	pin=$$(grep -o -m 1 ' ( [^ ()]* SCE )' $(FINAL_DEF) | head -n 1 | sed 's/^ ( \([^ ]*\) SCE )$$/\1/; s/\\//g'); \
	  grep '^FAIL  scan_en: scan_en reaches ' $(SCAN_ENABLE_DIR)_bad/scan_enable.log | grep -F "not $$pin/SCE"
	grep '^FAIL  scan_en: [0-9]* scan flop and [0-9]* clock gate SCE pins' $(SCAN_ENABLE_DIR)_bad/scan_enable.log

# Setup endpoints by unit and slack band on the routed layout at ss, against
# the grade of CORE_PERIOD_NS
SETUP_SPEF  ?= $(FINAL_SPEF)
SLACK_BELOW ?= 0.0

report-setup-units: $(SRAM_SLOW_LIBS) $(SRAM_LEFS)
	mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$(FINAL_DEF) PARASITICS=$(SETUP_SPEF) SLACK_BELOW=$(SLACK_BELOW) CORNER_LIBS="$(SLOW_LIB_FILES)" \
	  TECH_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  ADDITIONAL_LEFS="$(SRAM_LEFS)" TIMING_SDC=$(SDC_FILE) \
	  openroad -no_init -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/scripts/report_setup_units.tcl \
	  > $(CHECK_DIR)/setup_units.txt 2>&1; status=$$?; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(CHECK_DIR)/setup_units.txt; test $$status -eq 0
