# ============================================================================
# luma_inter_eco.toml : sign-off configuration of the stepping B ECO
# ============================================================================
include = ["signoff/luma_inter.limits.toml", "signoff/luma_inter_power.toml"]
design  = "build/stepping_b/design.json"

[files]
synth = "build/stepping_b/synth/luma_inter.v"
def   = "build/stepping_b/layout/final/luma_inter.def"
gds   = "build/stepping_b/layout/final/luma_inter.gds"

# ----------------------------------------------------------------------------
# Frozen base revision
# ----------------------------------------------------------------------------
# The ECO starts from the routed base revision. Macros, the clock tree, the
# placement of every base cell, the pins and the outline stay as they are,
# except for the ranker gates that the patch replaces with wider ones. The
# except list is written by scripts/frozen_except.py from the ECO's run.
[frozen]
start  = "build/layout/final/luma_inter.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["remap21066", "remap21069", "remap21074", "remap21075", "remap21076", "remap21090",
          "remap21096", "remap21097", "remap23805", "remap24901",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1580_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1581_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1586_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1587_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1590_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1591_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1594_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1595_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1600_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1601_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1603_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1604_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1607_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1608_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1610_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1611_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1616_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1617_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1619_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1620_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1623_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1624_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1626_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1627_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1631_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1632_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1633_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1636_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1638_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1639_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1641_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1642_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1650_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1651_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1703_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1704_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1706_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1707_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1710_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1711_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1713_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1715_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1724_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1726_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1727_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1728_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1729_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1732_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1733_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1735_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1736_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1739_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1740_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1743_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._1902_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2396_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2541_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2583_",
          "u_fetch_unit.u_lookup_loop.u_candidate_ranker._2707_"]
reason = "the patch replaces each two-input ranker gate that reads a replaceable flag with a three-input gate that also reads the line's hit"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300

# Release 1.1: the base revision's power bound, and setup margin for the
# patched ranker paths
[[goal]]
figure = "power_mw"
max    = 119.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.10

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/luma_inter_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/luma_inter_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The layout reads run-time copies of the kit's LEFs with antenna gate areas
# on the input pins, so that antenna repair sees the macros' gates
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name   = ["u_fetch_unit.gen_bank*.u_bank.u_macro/addr0*", "u_fetch_unit.gen_bank*.u_bank.u_macro/addr1*",
          "u_neighbor_unit.u_above_l*.u_macro/addr0*", "u_neighbor_unit.u_above_l*.u_macro/addr1*"]
reason = "the SRAM views set a 0.04 ns slew limit on address pins that no cell meets; the constraints hold them to 0.75 ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]"]
reason = "bits 61 to 54 are reserved in every command beat and ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]"]
reason = "no register has a writable bit between 25 and 4"

[[allow]]
what   = "constant_output"
names  = ["fabric_req_addr[0]", "fabric_req_addr[1]", "fabric_req_addr[2]", "fabric_req_addr[3]", "fabric_req_addr[4]", "fabric_req_addr[5]", "fabric_req_addr[6]", "fabric_req_addr[7]"]
reason = "a line is 256 bytes, so the low byte of every line address is zero"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets released through reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan mode passes both resets straight from the ports, which the tester holds static while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.request_level", "u_register_block.acknowledge_level"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.held_write*", "u_register_block.held_address*", "u_register_block.held_read_data*"]
reason = "held words, stable from before the request or acknowledge level that qualifies them"
