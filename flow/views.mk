# ============================================================================
# views.mk : run-time copies of the SRAM views and the flow SDC
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM Liberty
# ----------------------------------------------------------------------------
# The kit's 0.04 ns transition limit on the SRAM address and mask pins is met
# by no cell and stops repair at the slow corner. The copies drop it, and the
# SDC bounds the transition at those pins instead.
$(SRAM_VIEW_DIR)/%_slow.lib: $(SRAM_DIR)/lib/%.lib $(FLOW_DIR)/views.mk
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\))/library (\1_slow)/' $< > $@

# The fast corner reads the same typical view under a name of its own, since
# a library name read once is not read again for another corner
$(SRAM_VIEW_DIR)/%_fast.lib: $(SRAM_DIR)/lib/%.lib $(FLOW_DIR)/views.mk
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\))/library (\1_fast)/' $< > $@

# ----------------------------------------------------------------------------
# SRAM LEF
# ----------------------------------------------------------------------------
# The kit's SRAM LEF states no gate area, so antenna repair cannot see the
# long nets into the SRAM inputs. The copy gives every input pin a gate area
# of 0.06 um2, and antenna repair then protects those nets.
$(SRAM_VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef $(FLOW_DIR)/views.mk
	mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Flow SDC
# ----------------------------------------------------------------------------
# The flow times scan_en free, so that repair buffers the scan_en tree and
# pads the shift paths for hold. Sign-off's modes hold it by case analysis.
# scan_mode is free as well, so that repair sizes its nets, whose slew
# sign-off checks although they are constant in both modes. Its paths are
# false in the flow, since the muxes before the output ports would
# otherwise form input to output paths of 13.05 ns in a 12.5 ns cycle.
$(LAYOUT_SDC_FILE): $(SDC_FILE) $(FLOW_DIR)/views.mk
	mkdir -p $(@D)
	grep -q 'set_case_analysis .*get_ports scan_en\]' $<
	grep -q '^set_case_analysis 0 \[get_ports scan_mode\]$$' $<
	sed -e '/set_case_analysis .*get_ports scan_en\]/d' \
	    -e 's/^set_case_analysis 0 \[get_ports scan_mode\]$$/set_false_path -from [get_ports scan_mode]/' $< > $@.tmp
	! grep -q 'set_case_analysis .*get_ports scan_' $@.tmp
	mv $@.tmp $@

.PHONY: layout-views
layout-views: $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(SRAM_LEFS) $(LAYOUT_SDC_FILE)
