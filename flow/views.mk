# ============================================================================
# views.mk : run-time copies of the SRAM views
# ============================================================================

# The kit's 0.04 ns transition limit on the SRAM address and mask pins is met
# by no cell and stops repair at the slow corner. The copies drop it, and the
# SDC bounds the transition at those pins instead.
$(SRAM_VIEW_DIR)/%_slow.lib: $(SRAM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\))/library (\1_slow)/' $< > $@

# The fast corner reads the same typical view under a name of its own, since
# a library name read once is not read again for another corner
$(SRAM_VIEW_DIR)/%_fast.lib: $(SRAM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\))/library (\1_fast)/' $< > $@

.PHONY: layout-views
layout-views: $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)
