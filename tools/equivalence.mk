# ============================================================================
# equivalence.mk : equivalence of the placed netlist with the RTL
# ============================================================================
EQCHECK_PLACE   := $(BUILD_DIR)/eqcheck_place
PLACED_NETLIST  := build/layout/luma_inter_placed.v

.PHONY: equivalence-place

# Placed netlist
$(PLACED_NETLIST): $(LAYOUT_RESULTS)/3_3_place_gp.odb
	echo "read_db $<; write_verilog $@" > build/layout/write_placed_netlist.tcl
	$(OPENROAD_EXE) -no_init -exit build/layout/write_placed_netlist.tcl > build/layout/write_placed_netlist.log 2>&1 \
	  || (cat build/layout/write_placed_netlist.log; exit 1)

# Take scan_out off both sides, since only the netlist drives it, and hold
# scan off
equivalence-place: $(PLACED_NETLIST) build/synth/luma_inter.v
	rm -rf $(EQCHECK_PLACE)
	mkdir -p $(EQCHECK_PLACE)/in
	python3 scripts/remove_output_port.py $(PLACED_NETLIST) scan_out $(EQCHECK_PLACE)/in/luma_inter.v
	cp $(SLOW_LIB) $(SRAM_LIBS) $(EQCHECK_PLACE)/in/
	cp -r build/synth/run/stages $(EQCHECK_PLACE)/in/stages
	$(GATESYN) ref --top luma_inter -G FILTER_COLUMNS=$(FILTER_COLUMNS) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) \
	  --remove-port scan_out --threads $(THREADS) -o $(EQCHECK_PLACE)/in/reference.v \
	  --findings $(EQCHECK_PLACE)/in/reference.findings \
	  $(RTL_FILES) > $(EQCHECK_PLACE)/reference.log 2>&1 || (cat $(EQCHECK_PLACE)/reference.log; exit 1)
	cp tools/eqcheck_synth.yaml $(EQCHECK_PLACE)/job.yaml
	cd $(EQCHECK_PLACE) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; echo "eqcheck exit $$status"; exit $$status
