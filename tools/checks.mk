# ============================================================================
# checks.mk : scan shift and reset X checks in Poppy
# ============================================================================
POPPY          ?= poppy
CHECKS_DIR     ?= build/own_checks
CHECKS_THREADS ?= 4
CHECKS_SEED    ?= 1

FINAL_NETLIST  ?= build/layout/final/luma_inter.v
FINAL_DEF      ?= build/layout/final/luma_inter.def
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS    := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHECKS_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Check folders
SCAN_DIR   := $(CHECKS_DIR)/scan_shift
XCHECK_DIR := $(CHECKS_DIR)/reset_xcheck

# ============================================================================
# Helpers
# ============================================================================
# Give every flop of the functional models a 1 ns delay, so that no register
# samples its neighbour's new value across the zero-delay clock tree
define netlist-list
	mkdir -p $(dir $(2))
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify +incdir+$(CHECKS_DIR) \
	  $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v \
	  $(SRAM_MODELS) $(1) $(3) > $(2)
endef

# RTL list of folder $(1)
define rtl-list
	mkdir -p $(dir $(2))
	printf '%s\n' tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(SRAM_MODELS) \
	  $(addprefix $(1)/,$(notdir $(CHECKS_RTL))) $(3) > $(2)
endef

# Four-state run: $(1) file list, $(2) top, $(3) log
define poppy-check
	$(POPPY) sim -f $(1) --top $(2) --seed $(CHECKS_SEED) --timescale 1ns/1ps \
	  --threads $(CHECKS_THREADS) > $(3) 2>&1; echo $$? > $(3).code
	grep -v 'default_nettype none\|more like' $(3) | grep -v '^ *Time:' | tail -n 24
endef

# Run verdicts
check-passed = test "$$(cat $(1).code)" -eq 0 && grep -qx 'BENCH PASS' $(1)
check-failed = test "$$(cat $(1).code)" -ne 0 && grep -qx 'BENCH FAIL' $(1)

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-netlist reset-xcheck-netlist-bad reset-xcheck-bad

# ============================================================================
# Scan shift
# ============================================================================
# Chains traced in the DEF
$(CHECKS_DIR)/scan_chains.svh: $(FINAL_DEF) tb/scan/scan_chains.py
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 tb/scan/scan_chains.py $(FINAL_DEF) --include $@ | tee $(CHECKS_DIR)/scan_chains.txt \
	  || (rm -f $@; exit 1)

# Shift through the traced chains
scan-shift: $(CHECKS_DIR)/scan_chains.svh
	$(call netlist-list,$(FINAL_NETLIST),$(SCAN_DIR)/files.f,tb/scan/scan_shift_tb.sv)
	$(call poppy-check,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/run.log)
	$(call check-passed,$(SCAN_DIR)/run.log)

# Tied and open scan pins
scan-shift-bad: $(CHECKS_DIR)/scan_chains.svh
	mkdir -p $(SCAN_DIR)_bad
	sed '0,/\.SCD(/{s/\.SCD([^)]*)/.SCD(1'"'"'b0)/}' $(FINAL_NETLIST) > $(SCAN_DIR)_bad/luma_inter.v
	grep -B 8 "SCD(1'b0)" $(SCAN_DIR)_bad/luma_inter.v | grep 'sky130_fd_sc_hd__s' | tail -n 1
	$(call netlist-list,$(SCAN_DIR)_bad/luma_inter.v,$(SCAN_DIR)_bad/files.f,tb/scan/scan_shift_tb.sv)
	$(call poppy-check,$(SCAN_DIR)_bad/files.f,scan_shift_tb,$(SCAN_DIR)_bad/run.log)
	$(call check-failed,$(SCAN_DIR)_bad/run.log)
	grep -q 'measured none' $(SCAN_DIR)_bad/run.log
	sed '0,/ SCD )/{s/ ( [^ ()]* SCD )//}' $(FINAL_DEF) > $(SCAN_DIR)_bad/luma_inter.def
	! python3 tb/scan/scan_chains.py $(SCAN_DIR)_bad/luma_inter.def --include $(SCAN_DIR)_bad/scan_chains.svh \
	  > $(SCAN_DIR)_bad/scan_chains.txt
	grep 'SCAN TRACE FAIL' $(SCAN_DIR)_bad/scan_chains.txt
	sed '0,/ ( scan_out_gate_[0-9]* B )/{s/ ( scan_out_gate_[0-9]* B )//}' $(FINAL_DEF) > $(SCAN_DIR)_bad/ungated.def
	! python3 tb/scan/scan_chains.py $(SCAN_DIR)_bad/ungated.def --include $(SCAN_DIR)_bad/ungated.svh \
	  > $(SCAN_DIR)_bad/ungated.txt
	grep 'SCAN TRACE FAIL: the cone of scan_out.* not scan_mode and one scan flop' $(SCAN_DIR)_bad/ungated.txt

# ============================================================================
# Reset X check
# ============================================================================
# RTL and netlist after reset
reset-xcheck:
	$(call rtl-list,rtl,$(XCHECK_DIR)/rtl.f,tb/scan/reset_xcheck_tb.sv)
	$(call poppy-check,$(XCHECK_DIR)/rtl.f,reset_xcheck_tb,$(XCHECK_DIR)/rtl.log)
	$(call check-passed,$(XCHECK_DIR)/rtl.log)

reset-xcheck-netlist:
	$(call netlist-list,$(FINAL_NETLIST),$(XCHECK_DIR)/netlist.f,tb/scan/reset_xcheck_tb.sv)
	$(call poppy-check,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)/netlist.log)
	$(call check-passed,$(XCHECK_DIR)/netlist.log)

# Bad input with the scan output gates held open. Gates that timing repair
# remapped into other cells keep scan_mode, so one opened gate is enough.
reset-xcheck-netlist-bad:
	rm -rf $(XCHECK_DIR)_netlist_bad
	mkdir -p $(XCHECK_DIR)_netlist_bad
	sed '/sky130_fd_sc_hd__and2_[0-9]* scan_out_gate_/,/;/{s/\.B([^)]*)/.B(1'"'"'b1)/}' \
	  $(FINAL_NETLIST) > $(XCHECK_DIR)_netlist_bad/luma_inter.v
	test "$$(grep -c "B(1'b1)" $(XCHECK_DIR)_netlist_bad/luma_inter.v)" -ge 1
	$(call netlist-list,$(XCHECK_DIR)_netlist_bad/luma_inter.v,$(XCHECK_DIR)_netlist_bad/netlist.f,tb/scan/reset_xcheck_tb.sv)
	$(call poppy-check,$(XCHECK_DIR)_netlist_bad/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)_netlist_bad/netlist.log)
	$(call check-failed,$(XCHECK_DIR)_netlist_bad/netlist.log)
	grep -q '^scan_out\[[0-9]*\] unknown' $(XCHECK_DIR)_netlist_bad/netlist.log

# Unreset motion entries
reset-xcheck-bad:
	rm -rf $(XCHECK_DIR)_bad
	mkdir -p $(XCHECK_DIR)_bad/rtl
	cp $(CHECKS_RTL) $(XCHECK_DIR)_bad/rtl/
	sed -i '/if (!rst_n) begin/,/end else begin/{/entry_valid\[[01]\] *<= *1.b0;/d}' $(XCHECK_DIR)_bad/rtl/motion_output.sv
	! diff -q rtl/motion_output.sv $(XCHECK_DIR)_bad/rtl/motion_output.sv > /dev/null
	$(call rtl-list,$(XCHECK_DIR)_bad/rtl,$(XCHECK_DIR)_bad/rtl.f,tb/scan/reset_xcheck_tb.sv)
	$(call poppy-check,$(XCHECK_DIR)_bad/rtl.f,reset_xcheck_tb,$(XCHECK_DIR)_bad/rtl.log)
	$(call check-failed,$(XCHECK_DIR)_bad/rtl.log)
	grep -q '^motion_valid unknown' $(XCHECK_DIR)_bad/rtl.log
