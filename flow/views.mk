# ============================================================================
# views.mk : run-time copies of SRAM views and flow SDC
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM Liberty
# ----------------------------------------------------------------------------
# Drop the kit's 0.04 ns transition limit on the SRAM address and mask pins,
# which no cell meets and which stops repair at the slow corner. The SDC
# bounds those pins instead.
$(SRAM_VIEW_DIR)/%_slow.lib: $(SRAM_DIR)/lib/%.lib $(FLOW_DIR)/views.mk
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\))/library (\1_slow)/' $< > $@

# Rename the typical view for the fast corner, since a library name read once
# is not read again for another corner
$(SRAM_VIEW_DIR)/%_fast.lib: $(SRAM_DIR)/lib/%.lib $(FLOW_DIR)/views.mk
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\))/library (\1_fast)/' $< > $@

# ----------------------------------------------------------------------------
# SRAM LEF
# ----------------------------------------------------------------------------
# Give every SRAM input pin a gate area of 0.06 um2, since the kit's LEF
# states none and antenna repair would not see the long nets into them
$(SRAM_VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef $(FLOW_DIR)/views.mk
	mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Flow SDC
# ----------------------------------------------------------------------------
# Free scan_en, so that repair buffers its tree and pads the shift paths for
# hold. Free scan_mode too, so that its nets are sized for the slew that
# sign-off checks, with its paths false, since the output muxes would
# otherwise form 13.05 ns input to output paths in a 12.5 ns cycle.
# scan_en is timed here against clk with a maximum input delay of 0 rather
# than the functional ports' budget, because with 6.25 ns the 12.5 ns window
# to the short reg_clk tree made repair build a fast tree of 1,800 buffers in
# the first 1.1 layouts. Both sign-off modes hold scan_en constant and do not
# time it. Its transition in the 50 ns shift mode, within 25 ns of clk, is
# checked on the routed layout by make scan-enable.
STEPPING_B_MARGIN ?= 0.8

$(LAYOUT_SDC_FILE): $(SDC_FILE) $(FLOW_DIR)/views.mk
	mkdir -p $(@D)
	grep -q 'set_case_analysis .*get_ports scan_en\]' $<
	grep -q '^set_case_analysis 0 \[get_ports scan_mode\]$$' $<
	sed -e '/set_case_analysis .*get_ports scan_en\]/d' \
	    -e 's/^set_case_analysis 0 \[get_ports scan_mode\]$$/set_false_path -from [get_ports scan_mode]/' $< > $@.tmp
	! grep -q 'set_case_analysis .*get_ports scan_' $@.tmp
	echo 'set_input_delay {*}$$core -max 0.00 [get_ports scan_en]' >> $@.tmp
	echo '# scan_en is timed against clk alone, since at 11.111 ns clk and the' >> $@.tmp
	echo '# 50 ns reg_clk share no period and its paths to reg_clk look 5 ns late' >> $@.tmp
	echo 'set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]' >> $@.tmp
	echo '# The stepping B ECO puts a gate after each replaceable flag ahead of the' >> $@.tmp
	echo '# ranker, which costs up to 0.72 ns at 90 MHz, so the base closes the' >> $@.tmp
	echo '# paths from the flags to registers, SRAMs and clock gates with that in hand' >> $@.tmp
	echo 'set_max_delay [expr {$$core_period - $(STEPPING_B_MARGIN)}] -from [get_cells u_fetch_unit.u_lookup_loop.replaceable*] -to [concat [all_registers] [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]]' >> $@.tmp
	mv $@.tmp $@

.PHONY: layout-views
layout-views: $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(SRAM_LEFS) $(LAYOUT_SDC_FILE)
