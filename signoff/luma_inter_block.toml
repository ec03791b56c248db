# ============================================================================
# luma_inter_block.toml : macros, scan, structure and crossings of the block
# ============================================================================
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

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------
# The directed cases at the ports, among them a 64x128 angular CU whose
# last subblock reads the field builder's slot 22. Sign-off does not count
# it at a release.
[[extra_bench]]
top      = "luma_inter_cases_tb"
files    = ["tests/unit/luma_inter_cases_tb.sv"]
plusargs = ["+cases=all"]
