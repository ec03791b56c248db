# 90 MHz speed grade of luma_inter: the same block, outline, layers, IR drop
# and cycle counts as the 80 MHz grade, with the core clock at 11.111 ns.
# Port budgets keep the 80 MHz grade's share of the period: command 35.2%,
# fabric request 50%, fabric return 54.4%, prediction 40%, motion 50%.
# The register port and scan shift keep their own clocks. The stated SRAM
# power scales with the core clock.
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.5
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.25

[timing]
max_delay_ns = 11.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_pct = [0.0, 35.2]
output_pct = [0.0, 35.2]

[[timing.port]]
name = "fabric_req_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "fabric_rsp_*"
modes = ["func"]
input_pct = [0.0, 54.4]
output_pct = [0.0, 54.4]

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "motion_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[goal]]
figure = "bench_list_cycles"
max = 30

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 24

# Outline of the 80 MHz grade, unchanged
[[goal]]
figure = "die_area_um2"
min = 6320000
max = 6340000
