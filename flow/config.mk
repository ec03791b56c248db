# ============================================================================
# config.mk : flow settings for the luma_inter layout
# ============================================================================
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = luma_inter
export DESIGN_NICKNAME = luma_inter
export PLATFORM        = sky130hd

# ============================================================================
# Netlist and constraints
# ============================================================================
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/luma_inter.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/luma_inter_func.sdc

# Flow SDC with scan_en free
export LAYOUT_SDC_FILE = $(PROJECT_DIR)/build/layout/views/luma_inter_flow.sdc

# Close the layout at the 90 MHz grade's core period, which the SDC reads.
# The 80 MHz grade signs off the same layout.
ifndef CORE_PERIOD_NS
export CORE_PERIOD_NS := $(shell python3 $(PROJECT_DIR)/scripts/speed_grade.py $(PROJECT_DIR)/signoff/luma_inter_90.limits.toml)
endif

# ============================================================================
# Macros and corners
# ============================================================================
SRAM_DIR       = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEW_DIR  = $(PROJECT_DIR)/build/layout/views
SRAM_MASTERS   = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIB_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m).lef)
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m)_TT_1p8V_25C_slow.lib)
SRAM_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m)_TT_1p8V_25C_fast.lib)

# SRAM views and layouts
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)

# Both corners read the SRAMs' typical view, the only one they have
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FAST_LIBS)

# ============================================================================
# Floorplan
# ============================================================================
# 45% utilization at 2:1 from make core-area, fixed at RTL freeze
export DIE_AREA  = 0 0 3552.58 1781.60
export CORE_AREA = 4.60 5.44 3547.98 1776.16

# Routing and pin layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H       = met3
export IO_PLACER_V       = met2

# Scan replacement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# ============================================================================
# Macro placement, taps and power grid
# ============================================================================
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export MACRO_PLACE_HALO     = 2 2
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_check.tcl

# ============================================================================
# Placement
# ============================================================================
# Local density 0.65: at 0.50 the cells spread wider, and the longer nets took
# more repair buffers and a larger clock tree (release 1.1 trials)
export PLACE_DENSITY                 = 0.65

# Keep only the timing-driven repair at overflow 0.18. The pass at 0.3 sized
# the nets of a placement still far from its end, and its buffers stayed.
export GPL_KEEP_OVERFLOW             = 0.2
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/padding.tcl

# ============================================================================
# Clock tree and timing repair
# ============================================================================
# Skip the stock repair after the tree, since cts_repair.tcl repairs under
# the SDC read again with the built tree's port budgets
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold margin 0.08 ns: at 0.10 sign-off read +0.105 to +0.119 ns at ff, and
# the 90 MHz layouts took up to 4,800 um2 of hold buffers
export HOLD_SLACK_MARGIN      = 0.08

# Repair slew with margin, since sign-off's extraction gave up to 8% more
# slew on long nets (0.807 ns on a 0.75 ns limit). Load keeps 10%, which
# covers the same 8% and saved some 11,000 um2 of buffers against 20%.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# ============================================================================
# Routing and finishing
# ============================================================================
# Repair antennas in the hook after global routing, with a margin that the
# stock repair has no setting for
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Set the tie cells' padding before detailed routing too, since antenna
# repair legalizes its repeaters in that session
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/padding.tcl

# No metal density fill, since the sign-off decks do not check density and
# the stream-out would put the fill shapes on the wrong layers
export USE_FILL = 0
