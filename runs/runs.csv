run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
layout_place_1,2026-12-21,3_3_place_gp,0.25,0.00,0.32,,,824498,"netlist of aa56d90; PLACE_DENSITY 0.50; ss_100C_1v60 with 5% OCV and ideal clocks; area is cells and taps; routing and DRC not run at this stage"
layout_place_2,2026-12-21,3_3_place_gp,0.28,0.00,0.36,,,833637,"PLACE_DENSITY 0.40 trial on the same netlist; not kept; routing and DRC not run at this stage"
layout_cts_0,2026-12-21,4_1_cts,,,,,,,"netlist of aa56d90; stock tree from the clock pin, stopped during repair; latency 2.79 to 3.01 ns, skew 226 ps, 4832 buffers; reg_clk held back 1.8 ns"
layout_cts_1,2026-12-21,4_1_cts,,,,,,878153,"trunk of four buffers; SRAM clock pins hung on the nearest leaf after the tree, bank 1 clk0 1.05 ns late; repair not run; area before repair; not kept"
layout_cts_2,2026-12-21,4_1_cts,0.26,0.00,0.10,,,864832,"trunk of two buffers; SRAM clock pins as tree sinks; repair under the tree's port budgets; placement estimates; area before repair"
layout_grt_1,2026-12-21,5_1_grt,-3.52,-5.40,0.10,0,,885632,"netlist of a443050; scan_mode free in the flow SDC: scan_mode to fabric_rsp_ready cannot meet its port budgets; overflow counts edges short of tracks; not kept"
layout_route_1,2026-12-21,6_report,0.63,0.00,0.09,0,0,884280,"netlist of a443050; scan_mode held in the flow SDC; DRC is the router's count; sign-off slack passed (+0.79 setup, +0.09 hold), electrical failed on SRAM address pins and scan_mode's inverter net"
layout_route_2,2026-12-21,6_report,0.72,0.00,0.11,0,0,884237,"netlist of a443050; base revision layout; scan_mode free with its paths false; DRC is the router's count; area is cells and taps"
signoff_1,2026-12-21,signoff,0.83,0.00,0.086,0,0,884237,"whole sign-off of layout_route_2; gatesim, power, ir and structure rerun on the finished bench; setup and hold are sign-off's worst over both modes"
layout_stitch_1,2026-12-21,3_1_place_gp_skip_io,,,,,,,"scan output gates held do-not-touch; the stitch stopped with ODB-0369 on connecting them; not kept"
layout_route_3,2026-12-21,6_report,0.50,0.00,0.10,0,0,869020,"netlist of a443050; scan_out gated by scan_mode; flow WNS from the flow's extraction; hold is sign-off's at ff (+0.097); area is cells and taps"
handoff_base_1,2026-12-21,handoff,0.68,,0.04,,,,"views of layout_route_3; slacks are the view sessions' own, without the input driving cell; hold at ff on an input path; parasitics from OpenROAD's extraction"
eco_stepping_b_1,2026-12-21,eco,,,,,,,"cone check only: 1,641 of 17,205 compare points changed, patch cone 2,715 cells against a limit of 300; no layout made; equivalence of the base final netlist against the stepping B RTL stopped undecided after 31 minutes"
signoff_2,2026-12-21,signoff,0.685,0.00,0.097,0,0,869020,"whole sign-off of layout_route_3 with --record: SIGNOFF PASS, 29 checks passed; setup and hold are sign-off's worst over both modes"
signoff_ir_1,2026-12-21,signoff,,,,,,,"power and ir of layout_route_3 with each supply fed at both ends of its met5 straps: 0.465% (8.38 mV) on VDD, 0.461% on VSS"
eco_stepping_b_2,2026-12-21,eco_patch,,,,,,,"netlist patch cut at internal nets of the routed base netlist: 292 cells added, 61 removed; equal to the stepping B netlist on 8,192 simulated states; equivalence check exit 2 after 17 min (event_misses cone open, no difference found), and exit 2 again with the resets named (32 min)"
eco_stepping_b_3,2026-12-21,eco_patch,,,,,,,"variant with the candidate hit bits as an OR over the candidate's lines, as the RTL builds them: 332 cells, over the limit; equivalence check exit 2 after 17 min on the same open point"
eco_stepping_b_4,2026-12-21,eco,-21.738,-45950,0.097,,0,,"make eco on the base 6_final.odb: 292 cells added, none moved, 3,345 nets rerouted, router clean after four calls, no antenna violation; setup from sign-off (func, ss) and hold (shift, ff); frozen, placement, routing, antenna and eco_cells (292 of 300) pass, slack and electrical fail (1,039 slew pins); not kept"
eco_stepping_b_5,2026-12-21,equivalence,,,,,,,"make equivalence-eco on the final netlist of eco_stepping_b_4 with a 900 s budget: exit 2 after 13 min, event_misses cone open, no difference found"
eco_stepping_b_6,2026-12-21,eco_repair,-10.062,-20822,0.103,,,,"repair of the stepping B patch's new cells on the placed netlist (placement parasitics, ss, propagated clock), base cells and nets dont_touch: sizing alone -10.48 ns at 292 cells, sizing and 8 buffers -10.06 ns at 300 cells with 336 slew and 3 cap pins, from -16.31 ns and 635/42; every new net buffered (375 cells) -8.68 ns; only 3 of 16 candidate hit terms exist as base nets"
eco_stepping_b_7,2026-12-21,eco,-13.316,,0.101,,3658,,"make eco with the repair of eco_stepping_b_6: 300 cells added, none moved, no base cell resized, 3,536 nets rerouted; setup and hold from global routes; router did not converge (144 after call 1, 48 best, 3,658 after call 12), stopped at 53 min in the third antenna round; no database written, sign-off not run"
synthesis_rework,2026-12-21,synthesis,,,,,,2677853,"reworked lookup loop (runs/rtl_rework_1.rst): 46,707 cells, 15,707 registers; proven equal to the RTL; lockstep with a443050 passes 11 of 11"
layout_floorplan_east,2026-12-21,5_1_grt,0.56,0.00,,191,,,"east region fence of five stripes on a snapshot netlist; overflow from 495 to 191 tracks; see runs/layout_floorplan_east.rst"
eco_trial_1,2026-12-21,eco_trial,-0.261,-13.945,0.043,,,,"stepping B patch on the final base's clock-tree database: 156 cells added, 63 replaced; fresh global routes; base alone +0.092 ns on the same routes; aim of +0.2 ns not met (runs/eco_trial_1.rst)"
layout_route_4,2026-12-21,6_final,0.31,0.00,,961,0,,"reworked base with east region, SRAM input buffers (404) before global routing, wires over 800 um buffered, slew and load repaired with 20% margin, tie padding in routing; flow's own slack; overflow is adjusted capacity only, router clean"
signoff_3,2026-12-21,signoff,0.546,,0.083,,,,"whole run on the first reworked layout: SIGNOFF FAIL, antenna (SRAM din pin, ratio 6,183) and mutants (25 of 30) failed (runs/signoff_3.rst)"
signoff_4,2026-12-21,signoff,,,,,,,"whole run after the SRAM buffers before the tree and the first bench cases: SIGNOFF FAIL, electrical (4 slew pins at 0.807 ns) and mutants (25 of 30, cases on one line only); not kept"
eco_stepping_b_8,2026-12-21,eco,0.046,,0.075,,0,,"make eco on layout_route_4: 64 ranker gates widened, 219 cells added after repair on placement and on routed wires; router clean at the first call; setup and hold from the partial sign-off run signoff_eco_quick3, with frozen, placement, routing and antenna passing"
signoff_5,2026-12-21,signoff,0.294,,0.075,,0,827569,"recorded whole run on layout_route_4: SIGNOFF PASS, 29 checks; mutants 28 of 30, 18 of 20; power 129.5 mW, IR 0.45% (runs/signoff_5.rst)"
signoff_eco_2,2026-12-22,signoff,0.046,,0.075,,0,829121,"recorded whole run of stepping B on eco_stepping_b_8: SIGNOFF PASS, 30 checks; 219 cells added; power 129.4 mW (runs/signoff_eco_2.rst)"
release_1,2026-12-22,signoff,0.294,,0.075,,0,827569,"make signoff --release on a clean clone of b1115eb: base SIGNOFF PASS (30 checks, lock and record compared), own checks and base views pass; stepping B sign-off stopped on every check, no build/stepping_b/design.json; exit 2 after 74 min; fixed in 927dd83 (runs/release_1.rst)"
release_2,2026-12-22,signoff,0.294,,0.075,,0,827569,"release 1.0: make signoff --release on a clean clone of 927dd83: base SIGNOFF PASS 30 checks, stepping B SIGNOFF PASS 31 checks (setup +0.046 ns, hold +0.075 ns, 219 cells, area 829,121 um2), own checks, ECO equivalence and both view sets pass; exit 0 after 206 min 56 s (runs/release_1.rst)"
power_base,2026-12-22,power,,,,,,827569,"sign-off power check alone on release 1.0's layout rebuilt from 55851be: 129.54 mW, the same as signoff_5; broken down by class and origin (runs/power_area_1.rst)"
int6,2026-12-22,final,0.495,,0.096,,0,782682,"gated RTL with the SRAM port gates, stitching by clock net, density 0.70, placement repair at overflow 0.18, 10% load margin: 85.43 mW; slack and electrical passed; whole sign-off stopped at the rtl check on two memories (runs/power_area_1.rst)"
int8,2026-12-22,final,0.363,,0.119,,0,779794,"release 1.1 base on 2b7c145: RTL reader fix, density 0.65; 85.71 mW, 93.3% of flops gated (runs/power_area_1.rst)"
signoff_6,2026-12-22,signoff,0.363,,0.119,,0,779794,"recorded whole run on int8: SIGNOFF PASS, 29 checks; mutants 28 of 30, 18 of 20; power 85.7 mW, IR 0.33% (runs/signoff_6.rst)"
eco_stepping_b_9,2026-12-22,eco,0.120,,0.119,,0,781250,"make eco on int8: 69 ranker gates widened, 163 cells added after repair on placement and on routed wires; router clean at the first call; the same DEF with six and ten threads"
signoff_eco_3,2026-12-22,signoff,0.120,,0.119,,0,781250,"recorded whole run of stepping B on eco_stepping_b_9: SIGNOFF PASS, 30 checks; 163 cells added; power 85.5 mW; mutants 26 of 30, 18 of 20 (runs/signoff_eco_3.rst)"
release_3,2026-12-22,signoff,0.363,,0.119,,0,779794,"release 1.1: make signoff --release on a clean clone of 451dc91: base SIGNOFF PASS 30 checks, stepping B SIGNOFF PASS 31 checks (setup +0.120 ns, 163 cells, 85.5 mW), lock and record compared, own checks, ECO equivalence and both view sets pass; exit 0 after 100 min 36 s (runs/release_3.rst)"
measure_90,2026-12-23,signoff,-1.026,-79.54,0.119,,,779794,"release 1.1 layout (451dc91) timed at 90 MHz, --only timing: 290 of 32180 endpoints miss, worst stage[47] to event_replay[1]; sdc, clocks, constrained, exceptions pass (runs/speed_grade_1.rst)"
t90_a,2026-12-23,final,0.07,,,,0,802975,"flow and synthesis at 11.111 ns, release 1.1 settings; sign-off slack +0.126 ns at 90 MHz"
t90_b,2026-12-23,final,0.16,,,,0,791701,"t90_a with -clone_clock_gates; sign-off slack +0.140 ns; whole 90 MHz run: all but the testbench items pass up to LVS, stopped in DRC by the machine's memory; ECO -0.535 ns by the flow"
t90_c,2026-12-23,final,0.45,,,,0,801733,"t90_a on the 80 MHz netlist; sign-off slack +0.529 ns"
t90_g,2026-12-23,final,-2.38,,,,0,804908,"t90_b with 0.8 ns in hand on all paths from the replaceable flags (ports too); ECO +0.061 ns by the flow"
t90_i,2026-12-23,final,-0.06,,,,0,801560,"margin to registers, SRAMs and clock gates; ECO -0.038 ns by the flow"
t90_j,2026-12-23,final,0.07,,,,0,800901,"t90_i with a tree that ignores timing; ECO +0.083 ns"
t90_l,2026-12-23,final,-0.06,,,,0,798729,"t90_i with hold margin 0.08 ns: release 1.2 base; WNS under the flow's margin; ECO +0.064 ns, 233 cells by the flow"
signoff_90_1,2026-12-23,signoff,0.244,,0.112,,0,798729,"recorded whole 90 MHz run on t90_l: SIGNOFF OPEN, 25 passed, open bench, coverage, mutants, gatesim (testbench fault); power 98.8 mW, IR 0.37% (runs/speed_grade_1.rst)"
signoff_7,2026-12-23,signoff,1.050,,0.112,,0,798729,"recorded whole 80 MHz run on t90_l: SIGNOFF PASS, 29 checks; power 87.1 mW; mutants 28 of 30, 18 of 20 (runs/speed_grade_1.rst)"
signoff_eco_4,2026-12-23,signoff,1.049,,0.112,,0,800811,"recorded whole 80 MHz run of stepping B on t90_l after the patch moved the SCD pin off the ranker: SIGNOFF PASS, 30 checks; 216 cells added; power 86.9 mW (runs/speed_grade_1.rst)"
signoff_eco_90_1,2026-12-23,signoff,0.244,,0.112,,0,800811,"recorded whole 90 MHz run of stepping B on t90_l: SIGNOFF PASS, 30 checks; 216 cells added; power 98.2 mW; the stepping B bench runs pass at 11.111 ns (runs/speed_grade_1.rst)"
equiv_eco_13,2026-12-23,equivalence,,,,,,,"make equivalence-eco on the ECO of signoff_eco_4: the stepping B RTL against its synthesized netlist EQUIVALENT (exit 0, 26 s), that netlist against the routed ECO netlist register by register with clock-gate copies taken as copies EQUIVALENT (exit 0, 6 s); bad input exit 2 (runs/speed_grade_1.rst, section 7)"
release_4,2026-12-23,signoff,1.050,,0.112,,0,798729,"release 1.2: make signoff on a clean clone of 78cb524, 192 min, exit 0: base 80 MHz SIGNOFF PASS 30 checks (--release), base 90 MHz SIGNOFF OPEN on the pending testbench items, stepping B SIGNOFF PASS 31 checks at 80 MHz (--release) and 90 MHz; figures equal signoff_7, signoff_90_1, signoff_eco_4, signoff_eco_90_1 (runs/release_4.rst)"
bench_standard_1,2026-12-23,bench,,,,,,,"make bench on the release 1.2 RTL (d358f05) with the new locked testbench: 11 of 11 runs fail at 12.5 ns, BENCH FAIL prediction row mismatch (runs/standard_mends_1.rst)"
bench_standard_2,2026-12-23,bench,,,,,,,"make bench on the mended RTL (9a5f15d to 1ba7419): 10 of 11 runs pass; errors fails at the bench's own model check at its 'all events' step, which expects ERROR bit 2 (runs/standard_mends_1.rst)"
synth_standard_1,2026-12-23,synthesis,,,,,,2573685,"mended RTL at 11.111 ns: 42,086 cells and 13,072 registers with the 10 SRAMs (13,062 scan flops); area includes the SRAMs (runs/standard_mends_1.rst)"
layout_std_1,2026-12-23,final,0.17,0.00,,,0,698464,"make final on synth_standard_1 with the release 1.2 flow and floorplan, 4 min 7 s at 10 threads; setup from the flow's final report at 90 MHz; router clean; area is sign-off's standard-cell area (signoff_8)"
eco_stepping_b_10,2026-12-23,eco,0.158,,0.083,,0,700330,"make eco on layout_std_1, 1 min 19 s: 57 ranker gates replaced, 141 cells added after repair on placement, 188 after sizing on the routed wires (179 by sign-off's frozen check); router clean at the first call; setup and hold at 90 MHz from se_eco90_1; area from signoff_eco_5"
se90_1,2026-12-23,signoff,0.379,,0.083,,,,"luma_inter_90 --only slack,electrical on layout_std_1: both pass; hold is a removal check at ff, data hold +0.112 ns"
se_eco90_1,2026-12-23,signoff,0.158,,0.083,,,,"luma_inter_eco_90 --only slack,electrical,frozen on eco_stepping_b_10: all three pass, frozen with the 57 excepted ranker gates"
signoff_mended_1,2026-12-23,signoff,,,,,,,"make signoff-mended on the mended RTL: bench 15 of 15 on the testbench copy of the errors run, coverage 99.92% lines and 99.54% branches, mutants 28 of 30 (93.3%) and control 18 of 20 (90%) (runs/standard_mends_1.rst)"
signoff_mended_sb_1,2026-12-23,signoff,,,,,,,"make signoff-mended-stepping-b: bench 15 of 15 on the copy, coverage 99.53% lines and 98.63% branches, mutants 27 of 30 (90%) and control 18 of 20 (90%) (runs/standard_mends_1.rst)"
equiv_eco_14,2026-12-23,equivalence,,,,,,,"make equivalence-eco on eco_stepping_b_10, 1 min 20 s: the stepping B RTL against its synthesized netlist EQUIVALENT (exit 0), that netlist against the routed ECO netlist register by register with clock-gate copies taken as copies EQUIVALENT (exit 0); equivalence-eco-bad exit 2 with 1,429 points that differ"
handoff_std_1,2026-12-23,handoff,,,0.200,,,,"make handoff-base (20.5 min) and make handoff-stepping-b (19.1 min) on layout_std_1 and eco_stepping_b_10: VIEWS PASS for all four sets at 80 and 90 MHz; input hold with an ideal edge at ff +0.200 ns in both modes on every set; the bad view sets were not run"
signoff_8,2026-12-23,signoff,1.372,,0.083,,0,698464,"recorded whole 80 MHz run on layout_std_1: SIGNOFF OPEN, 25 passed, open bench, coverage, mutants, gatesim (locked testbench's errors run); power 85.8 mW, IR 0.33%; hold is a removal check, data hold +0.112 ns (runs/signoff_standard_1.rst)"
signoff_90_2,2026-12-23,signoff,0.379,,0.083,,0,698464,"recorded whole 90 MHz run on layout_std_1: SIGNOFF OPEN, 25 passed, open bench, coverage, mutants, gatesim (locked testbench's errors run); power 96.2 mW, IR 0.37% (runs/signoff_standard_1.rst)"
signoff_eco_5,2026-12-23,signoff,1.383,,0.083,,0,700330,"recorded whole 80 MHz run of stepping B on eco_stepping_b_10: SIGNOFF OPEN, 26 passed, open bench, coverage, mutants, gatesim (locked testbench's errors run); frozen passes with 179 cells added and the 57 excepted ranker gates removed; power 85.8 mW (runs/signoff_standard_1.rst)"
signoff_eco_90_2,2026-12-23,signoff,0.158,,0.083,,0,700330,"recorded whole 90 MHz run of stepping B on eco_stepping_b_10: SIGNOFF OPEN, 26 passed, open bench, coverage, mutants, gatesim (locked testbench's errors run); 179 cells added; power 96.2 mW; worst path from a hit register to a read sequencer clock gate (runs/signoff_standard_1.rst)"
cycles_before_1,2026-12-24,unit,,,,,,,"luma_inter_cycles_tb on the RTL of 3eeeb81 (two edge passes): 4 of 20 measurements fail, 8x8 at 32.00 cycles at four and eight filter columns, 16x8 at 20.94 and 8x16 at 21.43 at eight (runs/angular_cycles_1.rst)"
cycles_after_1,2026-12-24,unit,,,,,,,"luma_inter_cycles_tb on the RTL of ea52cd6 (one-pass field builder): all 20 pass, every size at 30.00 and 15.00 cycles"
bench_cycles_1,2026-12-24,bench,,,,,,,"make bench at 12.5 ns on ea52cd6 with the locked testbench as it stands: 11 of 11 pass, errors run 41,410 cycles"
unit_cycles_1,2026-12-24,unit,,,,,,,"make unit-tests unit-tests-mutants on ea52cd6: 10 benches pass, the mutant cases fail as they must; the field builder bench reports each of three broken copies of the RTL"
synth_cycles_1,2026-12-24,synth,,,,,,,"make synth on ea52cd6: 42,831 cells, 13,144 registers; 11.11 ns clock estimated missed by 0.62 ns at the port path, as before"
layout_cycles_1,2026-12-24,final,0.43,0.00,0.102,,0,699540,"make final on synth_cycles_1 with the unchanged flow and floorplan, 4 min 36 s at eight threads; router clean; setup and hold at 90 MHz from se90_2; area from signoff_9"
se90_2,2026-12-24,signoff,0.429,,0.102,,,,"luma_inter_90 --only slack,electrical on layout_cycles_1: both pass"
function_cycles_1,2026-12-24,signoff,,,,,,,"luma_inter --only lock,design,bench,coverage,mutants on ea52cd6: all pass, coverage 100% lines and 99.79% branches, mutants 27 of 30 and 18 of 20"
eco_stepping_b_11,2026-12-24,eco,,,0.102,,0,700178,"make eco on layout_cycles_1, about 1.5 min: the patch adds 81 cells and removes 43, 132 added after repair and routed sizing; router clean at the first call; area from signoff_eco_6"
equiv_eco_15,2026-12-24,equivalence,,,,,,,"make equivalence-eco on eco_stepping_b_11, 49 s: both legs EQUIVALENT (exit 0); equivalence-eco-bad exit 2 with 1,286 points that differ"
handoff_cycles_1,2026-12-24,handoff,,,0.207,,,,"make handoff-base (18.3 min) and make handoff-stepping-b (19.6 min): VIEWS PASS for all four sets; input hold with an ideal edge at ff +0.207 ns in both modes on every set; handoff-bad and handoff-input-hold-bad fail as they must"
signoff_9,2026-12-24,signoff,1.284,,0.102,,0,699540,"recorded whole 80 MHz run on layout_cycles_1: SIGNOFF PASS, 29 passed; power 85.3 mW, IR 0.33%; coverage 100%/99.79%, mutants 90%/90% (runs/angular_cycles_1.rst)"
signoff_90_3,2026-12-24,signoff,0.429,,0.102,,0,699540,"recorded whole 90 MHz run on layout_cycles_1: SIGNOFF PASS, 29 passed; power 95.3 mW, IR 0.37%; mutants 86.7%/90% (runs/angular_cycles_1.rst)"
signoff_eco_6,2026-12-24,signoff,1.267,,0.102,,0,700178,"recorded whole 80 MHz run of stepping B on eco_stepping_b_11: SIGNOFF PASS, 30 passed; frozen passes with 132 cells added and 43 removed; power 85.8 mW; coverage 99.62%/98.93%, mutants 86.7%/90% (runs/angular_cycles_1.rst)"
fb_cadence_1,2026-12-24,unit,,,,,,,"a copy of luma_inter_cycles_tb with a probe at the field builder's CU input, eight filter columns, on ea52cd6: a new angular CU every 14 cycles for 8x8, 27 for 16x8, 28 for 8x16 and 34 for 16x16 while the subblock queue has room; the copy is not kept"
signoff_eco_90_3,2026-12-24,signoff,0.122,,0.102,,0,700178,"recorded whole 90 MHz run of stepping B on eco_stepping_b_11: SIGNOFF FAIL, 29 passed, failed mutants (25 of 30 of the all draw, 83.3% against 85%); the item stands in signoff/pending; power 96.8 mW, IR 0.37% (runs/angular_cycles_1.rst)"
signoff_eco_90_3b,2026-12-24,signoff,,,,,,,"whole 90 MHz run of stepping B with the cases testbench as an extra bench and the pending row still in place, stopped after its mutant check: 26 of 30 caught, the check failed only because nothing failed under the row"
signoff_eco_90_4,2026-12-24,signoff,0.122,,0.102,,0,700178,"recorded whole 90 MHz run of stepping B on eco_stepping_b_11 with the cases testbench as an extra bench and no pending row: SIGNOFF PASS, 30 passed; mutants 26 of 30 (25 by the locked testbench alone) and 18 of 20; power 96.8 mW, IR 0.37% (runs/angular_cycles_1.rst)"
extra_base_1,2026-12-24,signoff,,,,,,,"luma_inter --only bench,coverage,mutants with the extra bench: all pass, 100%/99.79%, mutants 27 of 30 and 18 of 20"
extra_base_90_1,2026-12-24,signoff,,,,,,,"luma_inter_90 --only bench,coverage,mutants with the extra bench: all pass, 100%/99.79%, mutants 27 of 30 (26 by the locked testbench alone) and 18 of 20"
extra_eco_1,2026-12-24,signoff,,,,,,,"luma_inter_eco --only bench,coverage,mutants with the extra bench: all pass, 99.62%/98.93%, mutants 26 of 30 and 18 of 20"
ci_trial_cycles_1,2026-12-24,ci,,,,,,,".ci/run on a clean clone of b84cb7c with an empty HOME: pass in 27 min 44 s"
cycles_large_before_1,2026-12-24,unit,,,,,,,"luma_inter_cycles_tb +case=tests/cases/angular_cycles_large.txt on the RTL of 4218a6c: 30.00 at four filter columns, 15.14 at eight (largest spacing 59 at each change of CU): BENCH FAIL as it must"
fb_stretch_1,2026-12-24,unit,,,,,,,"a copy of luma_inter_cycles_tb with a probe at the field builder, on d9f3be5: 245 cycles between the last subblock of a 128x128 CU and the first of the next at a new CTU; first subblock 2M + 21 cycles after the CU inside a CTU; the copy is not kept"
cycles_after_2,2026-12-24,unit,,,,,,,"luma_inter_cycles_tb on d9f3be5: ten sizes 30.00 and 15.00, five 128x128 CUs 30.00 and 15.00 (largest spacing 15)"
synth_probe_1,2026-12-24,synth,,,,,,,"make synth on d9f3be5: 43,586 cells, 13,163 registers"
layout_probe_1,2026-12-24,final,1.422,,0.090,,0,705972,"make final on d9f3be5 at four threads, 4 min 27 s; router 0 violations; slack and hold from signoff_10"
eco_stepping_b_12,2026-12-24,eco,,,,,0,706880,"make eco on layout_probe_1: patch 87 added and 40 removed, 131 added after sizing, router clean at call 1"
equiv_eco_16,2026-12-24,equivalence,,,,,,,"make equivalence-eco on eco_stepping_b_12: both legs exit 0; equivalence-eco-bad exit 2, 1,396 points that differ"
handoff_probe_1,2026-12-24,handoff,,,0.165,,,,"make handoff-base (19.3 min) and make handoff-stepping-b (21.2 min): VIEWS PASS for all four sets; input hold with an ideal edge at ff +0.165 ns; handoff-bad and handoff-input-hold-bad fail as they must"
clock_probe_1,2026-12-24,clock,,,,,,,"make report-clock-tree on the clock tree database and on the routed layout of layout_probe_1: passes; routed mean 3.976 ns, port registers -0.175 to +0.123 ns, 14 to 18 levels"
signoff_10,2026-12-24,signoff,1.422,,0.090,,0,705972,"recorded whole 80 MHz run on layout_probe_1: SIGNOFF PASS, 29 passed; power 87.1 mW, IR 0.33%; coverage 100%/99.79%, mutants 27 of 30 and 19 of 20 (runs/angular_cycles_2.rst)"
signoff_90_4,2026-12-24,signoff,0.100,,0.090,,0,705972,"recorded whole 90 MHz run on layout_probe_1: SIGNOFF PASS, 29 passed; power 96.3 mW, IR 0.37%; mutants 27 of 30 (26 by the locked testbench alone) (runs/angular_cycles_2.rst)"
signoff_eco_7,2026-12-24,signoff,1.027,,0.090,,0,706880,"recorded whole 80 MHz run of stepping B on eco_stepping_b_12: SIGNOFF FAIL, 29 passed, electrical fails (7 ECO gate inputs at 0.880 ns slew against 0.75 ns); 126 ECO cells; power 85.7 mW; mutants 26 of 30 (runs/angular_cycles_2.rst)"
signoff_eco_90_5,2026-12-24,signoff,-0.362,,0.090,,0,706880,"recorded whole 90 MHz run of stepping B on eco_stepping_b_12: SIGNOFF FAIL, 28 passed, electrical as signoff_eco_7 and setup -0.362 ns (31 endpoints); power 97.3 mW; mutants 26 of 30, 25 by the locked testbench alone (runs/angular_cycles_2.rst)"
ci_trial_probe_1,2026-12-24,ci,,,,,,,".ci/run on a clean clone of 8148938 with an empty HOME: pass in 30 min 30 s; unit tests include the 128x128 cycles case"
