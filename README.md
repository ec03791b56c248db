# luma_inter

`luma_inter` is the luma inter-prediction block of a 1080p30 AVS3 decoder. It takes coding-unit commands from the syntax parser, derives the motion of every 8x8 subblock (explicit motion or the AVS3 standard's motion vector angular prediction), fetches reference samples through an 8 KB, 32-line, fully associative line cache, and filters them with 8-tap quarter-sample filters into 8x8 predictions for reconstruction, rounded as the standard rounds them. Every subblock's motion also leaves for the motion store. The block is built in sky130hd as one flat level with ten SRAM macros, four filter columns wide, and is delivered in two revisions: the base revision and stepping B, whose line cache leaves hit lines out of its victim choice and which is made by an ECO on the base layout. Both revisions come in two speed grades, 80 MHz and 90 MHz, which share one layout.

![Routed layout of the base revision](doc/layout.png)

**The RTL follows the AVS3 standard's sample rounding and angular motion prediction ([runs/standard_mends_1.rst](runs/standard_mends_1.rst)), and angular CUs of every size up to 128x128 meet the list cycles of 30 and 15 ([runs/angular_cycles_1.rst](runs/angular_cycles_1.rst), [runs/angular_cycles_2.rst](runs/angular_cycles_2.rst)).** The base revision was laid out again from this RTL with the unchanged flow and floorplan, and its whole sign-off runs at both grades end SIGNOFF PASS with the locked testbench as it stands. Stepping B's ECO was redone on it, and its sign-off fails at both grades: seven inputs of the ECO's ranker gates are over the slew limit, and at 90 MHz setup misses by 0.362 ns. These items stand in `signoff/pending` (section "Closed and open"). No release has been made of this design.

Release 1.2 (commit `78cb524`), release 1.1 (`451dc91`) and release 1.0 (`927dd83`) stay buildable from their commits ([doc/release.rst](doc/release.rst)). Their RTL does not follow the standard's rounding and angular prediction.

## Targets and results

The targets of the specification's requirements are compared with the measured results in the following tables. Every figure names its run; the runs are recorded in [runs/](runs/), and the commit that a run was made from is given in its record.

The base revision's figures come from its whole sign-off runs `signoff_10` (80 MHz) and `signoff_90_4` (90 MHz) on layout `layout_probe_1`, and release 1.2's from `signoff_7` and `signoff_90_1`, unless the run column says otherwise ([runs/angular_cycles_2.rst](runs/angular_cycles_2.rst)).

| Target | Requirement | 80 MHz | 90 MHz | Release 1.2 at 80 / 90 MHz | Run |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS / OPEN | `signoff_10`, `signoff_90_4` |
| Power on the bench workload, tt_025C_1v80 | at most 119.0 mW | 87.1 mW | 96.3 mW | 87.1 / 98.8 mW | `power`, `goals` |
| Clock network power | none | 11.27 mW | 12.69 mW | 12.08 / 13.58 mW | `power` |
| Standard-cell area, one layout for both grades | at most 800,000 um2, aim 785,000 | 705,972 um2 | the same layout | 798,729 um2 | `placement`, `goals` |
| Utilization (cells, taps and macros over the core) | 45% planned, 46% aimed | 45.8% routed | the same | 47.2% | `make own-checks` (floorplan check) |
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | slack >= 0 | +1.422 ns (func) | +0.100 ns (func) | +1.050 / +0.244 ns (func) | `slack` |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.090 ns at ff_n40C_1v95 | +0.090 ns | +0.112 ns | `slack` |
| Port budgets (shares of the period at 90 MHz) and port register skew | locked limits | met, port register skew 0.168 ns | met, 0.168 ns | met, 0.299 ns | `sdc`, `clocks` |
| Clock slew at tt | at most 150 ps | 133.8 ps | 133.8 ps | 139.8 ps | `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | no violation | `electrical` |
| Cycles per list, hit-path latency | at most 30, at most 24 cycles | 30, 23 | 30, 23 | 30, 23 | `goals` |
| Cycles per list of angular CUs of ten sizes, and of five back-to-back 128x128 CUs, on resident lines | at most 30 at four filter columns, 15 at eight | 30.00 at four and 15.00 at eight for every size and for the 128x128 CUs | the same RTL | 30.1 / 21.1 for 8x8 | `luma_inter_cycles_tb` (CI) |
| Cells | locked ceiling 76,000 | 43,576 after synthesis | the same | 47,506 | `size` |
| Outline | die area 6,320,000 to 6,340,000 um2 | 3,552.6 x 1,781.6 um (6,329,277 um2) | the same | the same | `goals` |
| Static IR drop per rail | at most 3% | 0.33% (6.0 mV), estimate | 0.37% (6.6 mV), estimate | 0.33% / 0.37% | `ir` |
| DRC, LVS, routing, antennas | clean, met1 to met4 | clean (density not checked), 0 router violations | the same layout | clean | `drc`, `lvs`, `routing`, `antenna` |
| Function | every bench run passes | 11 of 11, and the synthesized and routed netlists | 11 of 11 at 11.111 ns | 11 of 11 | `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% lines, 99.79% branches; 90% and 95% | 100%, 99.79%; 90% and 95% with the extra bench, 86.7% and 95% by the locked testbench alone | 99.9%, 99.5%; 93.3%, 90% | `coverage`, `mutants` |
| Cycle match with the cycle reference `a443050`, with the standard's mends applied to it | every port, every cycle, every bench run | 11 of 11 runs match | the same RTL | 11 of 11 (without mends) | `make lockstep` (CI) |
| Input hold with an ideal input edge, ff_n40C_1v95 | slack >= 0 | +0.165 ns (both modes) | +0.165 ns (both modes) | +0.199 ns | `make handoff-base` |
| Hand-off views | GDS, LEF, netlist, Liberty and SPEF at three corners, SDC per mode, for each grade | built and checked against the final DEF in build/handoff/base/ | built and checked in build/handoff/base_90/ | built and checked | `make handoff-base` |
| scan_en at the SCE pins of 13,163 scan flops and 357 clock gates, shift mode, ss_100C_1v60 | within the 25 ns budget and the 50 ns period | latest 36.941 ns, slack +14.272 ns | the same layout | +13.236 ns | `make scan-enable` |

Stepping B's figures come from its whole sign-off runs `signoff_eco_7` (80 MHz) and `signoff_eco_90_5` (90 MHz) on the ECO's layout `eco_stepping_b_12` of the new base, and release 1.2's from `signoff_eco_4` and `signoff_eco_90_1`, unless the run column says otherwise.

| Target | Requirement | 80 MHz | 90 MHz | Release 1.2 at 80 / 90 MHz | Run |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | FAIL, 29 checks pass, `electrical` fails (pending) | FAIL, 28 checks pass, `electrical` and `slack` fail (pending) | PASS / PASS | `signoff_eco_7`, `signoff_eco_90_5` |
| Function | the stepping B victim rule (interface specification, section 8.3), cycle by cycle | both stepping B RTL forms run in lockstep over all 11 bench runs; 11 of 11 `_stepping_b` runs pass, and the synthesized and routed netlists | the same at 11.111 ns | 11 of 11 | `make lockstep-stepping-b`, `bench`, `gatesim` |
| Equivalence of the layout's netlist with the stepping B RTL | proven | EQUIVALENT (exit 0) in two legs: the RTL against its synthesized netlist, then that netlist against the routed ECO netlist register by register; sign-off's `equiv` passes | sign-off's `equiv` passes on the same layout | EQUIVALENT | `equiv_eco_16`, `make equivalence-eco` |
| ECO size | at most 300 cells added or moved | 126 added by sign-off's count; base cells keep their places but for 40 ranker gates removed | the same layout | 216 added | `goals`, `frozen` |
| Setup at ss_100C_1v60 | at least +0.10 ns at 80 MHz, at least 0 at 90 MHz | +1.027 ns (func) | -0.362 ns (func), 31 endpoints (pending) | +1.049 / +0.244 ns | `slack`, `goals` |
| Hold | slack >= 0 | +0.090 ns at ff_n40C_1v95 | +0.090 ns | +0.112 ns | `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | 7 inputs (`A_N`) of the ECO's ranker gates at 0.880 ns against 0.75 ns at ss_100C_1v60 (pending) | the same | no violation | `electrical` |
| Power | at most 119.0 mW | 85.7 mW | 97.3 mW | 86.9 / 98.2 mW | `power`, `goals` |
| Static IR drop | at most 3% | 0.33% (5.9 mV), estimate | 0.37% (6.7 mV), estimate | 0.33% | `ir` |
| DRC, LVS, routing, antennas | clean, met1 to met4 | clean (density not checked), 0 router violations | the same layout | clean | `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | 99.63% lines, 98.93% branches; 86.7% and 95% | 99.63%, 98.93%; 86.7% and 95% with the extra bench, 83.3% and 95% by the locked testbench alone | 99.5%, 98.6%; 86.7%, 90% | `coverage`, `mutants` |
| Floorplan, scan shift through 16 chains, reset X on the netlist, scan_en arrival | pass | pass (scan_en slack +14.274 ns, latest arrival 36.938 ns) | the same layout | pass | `make own-checks-stepping-b` |
| Hand-off views | as the base revision's | built and checked in build/handoff/stepping_b/, input hold with an ideal edge +0.165 ns | built and checked in build/handoff/stepping_b_90/, +0.165 ns | built and checked | `make handoff-stepping-b` |

Figures that involve the SRAMs rest on their typical-only Liberty views, so slack through the SRAMs, power and IR drop are estimates.

## Closed and open

Closed:
- Back-to-back angular CUs of 128x128 meet the list cycles at eight filter columns (15.00, was 15.14). The first stream of a two-pass CU brings only the nine probe entries that decide the direction, so a 128x128 CU at a new CTU emits nothing for 245 cycles, against the 322 cycles of filtering held in the subblock queue and the fetch path (plan, section 5; design review, section 6). `luma_inter_cycles_tb` with [tests/cases/angular_cycles_large.txt](tests/cases/angular_cycles_large.txt) fails on the former field builder, and `field_builder_tb` checks the probe streams.
- Angular CUs of every size meet the list cycles of the specification's requirements (30 cycles per list at four filter columns, 15 at eight; interface specification, section 10). An edge of at most 31 entries is kept whole from one stream, and an 8x8 angular CU resolves its one subblock straight after that stream and writes back its three diagonals in one transfer (plan, section 5; design review, section 5). `tests/unit/luma_inter_cycles_tb.sv` measures ten CU sizes at both column counts from [tests/cases/angular_cycles.txt](tests/cases/angular_cycles.txt) and fails on the former field builder (8x8 at 32.0 cycles, 16x8 and 8x16 at 20.9 and 21.4 at eight columns).
- Sign-off's `bench`, `coverage`, `mutants` and `gatesim` judge the locked testbench itself, whose `errors` run passes, and no pending row stands for the testbench.
- Prediction rounding follows the standard: each list of a subblock is rounded and clipped to a sample on its own, and bi-prediction averages the two samples (interface specification, sections 7.2 and 7.3). `tests/unit/interpolator_tb.sv` holds the three worked cases of [tests/cases/interpolator_rounding.txt](tests/cases/interpolator_rounding.txt) and fails on the former rounding.
- Angular CUs up to 128x128 follow the standard's motion vector angular prediction, and ERROR bit 2 has no event (interface specification, sections 5.3 and 9.3). A longer edge is read twice and only the chosen direction's entries are kept, which the design review's section 4 covers. `tests/unit/field_builder_tb.sv` checks the rule with a neighbour model that follows every write-back and fails on the former rule. `tests/unit/luma_inter_cases_tb.sv` drives the directed cases of tests/cases/ (the angular CU at (16, 16) for each direction and with a half-marked below-left column, and a bi-predicted 8x8 CU) at the ports and fails on the former RTL with 122 errors.
- A read that the core performed before a core reset returns its own word: the read gate's enable can no longer pulse while a reset asserts (`tests/unit/register_block_tb.sv` clears the reset flops in each order around a clock edge and fails on the former enable).
- The cycle reference is compared with the same mends applied ([tests/cases/cycle_reference_mends.patch](tests/cases/cycle_reference_mends.patch)). The patch brings the reference's rounding, field builder, neighbour unit and command decoder to the current RTL and leaves its lookup loop and fetch path as the commit has them, since the comparison is there to show the lookup loop cycle-exact. Without the patch every run mismatches from 3.2 us.
- The base revision was laid out again from the current RTL (43,576 cells after synthesis against 47,506 in release 1.2) with the flow and floorplan unchanged, and stepping B's ECO was redone on it within its cell limit (126 cells). Standard-cell area is 705,972 um2, below the aim of 785,000 um2, and the clock tree has 14 to 18 levels (16 to 21 in release 1.2). The project's own clock tree report passes on the clock-tree database and on the routed layout, where the port registers of `clk` lie from 0.175 ns before to 0.123 ns after the mean arrival of 3.976 ns at ss_100C_1v60, inside the 0.222 ns margin (run `clock_probe_1`).
- Every ECO script and patch in the tree runs on the new layout; none is left over from an earlier one.
- Sign-off's mutant draw on the current RTL proves one mutant of the new probe counter equivalent (mutant 20), and the base catches 27 of 30 and 19 of 20 at both grades.
- The interface specification states the ten points that a reader had to guess (register port reset with `reg_req` held, a beat taken as motion, PICTURE acceptance, a return beat at the request edge, victim and list order, CU_COUNT, HIT_COUNT, FABRIC_BASE writes in traffic, the idle bit and the first transfer in scan mode).
- Every mutant survivor of both revisions in sign-off's draws but survivor 24, which no test can catch, has a unit testbench in `tests/` that fails with the mutant applied (`make unit-tests-mutants`, in CI; [tb/README.rst](tb/README.rst), section 6).
- The locked testbench's register host keeps each access's result, so the `core_reset` run passes at 11.111 ns and the former stand-in for it is gone.
- Releases 1.0 to 1.2, each by a clean-checkout run ([runs/release_1.rst](runs/release_1.rst), [runs/release_3.rst](runs/release_3.rst), [runs/release_4.rst](runs/release_4.rst)).

Open:
- Stepping B is not signed off at either grade (runs `signoff_eco_7` and `signoff_eco_90_5`). Seven `A_N` inputs of the ECO's gates in the candidate ranker see 0.880 ns of slew at ss_100C_1v60 against 0.75 ns, and at 90 MHz 31 paths from the hit registers miss setup by up to 0.362 ns through them. The ECO's repair leaves the base nets that now drive the added gates unbuffered. The items stand in `signoff/pending`. A trial with slew repair on the routed wires added no cell and was not kept, so the repair step is not mended ([runs/angular_cycles_2.rst](runs/angular_cycles_2.rst), section 5).
- At a release sign-off counts the locked testbench alone, under which stepping B at 90 MHz catches 25 of 30 mutants of the all draw (83.3% against 85%, runs `signoff_eco_90_4` and `signoff_eco_90_5`), so a release run of that grade would fail its mutant check. Survivor 19 (bit 11 of slot 22 of the field builder's slot array stuck at 1) escapes every run of the locked testbench at 11.111 ns, and the cases testbench's 64x128 angular case catches it, as does the field builder's unit testbench. Survivor 24 (25 in the current draw) is taken as equivalent, and survivors 4, 8 and 29 are those of earlier draws (4, 8 and 30 in the current draw) ([tb/README.rst](tb/README.rst), section 5).
- No release has been made of the current design: the clean-checkout release run (`make signoff` with `SIGNOFF_FLAGS=--release`, about three hours) was not made.
- The clock tree was not redesigned: the tree builder's trunk and gate copies are as in release 1.2, and a trunk balanced at the gate inputs is not built. The project's own clock tree report passes on the current layout, but on the previous one, from the same flow, one port register lay 0.238 ns from the mean, outside the 0.222 ns margin, so the margin is not held by design.
- The ECO equivalence check's bad input ends with exit 2 (the copies of a clock gate then have no partner, with 1,396 points that differ listed), not exit 1 ([runs/speed_grade_1.rst](runs/speed_grade_1.rst), section 7).
- The register mend is covered by its unit testbench, not by a proof. A reset that asserts within the setup window of the access edge itself can still catch the held word mid-reset.
- Survivor 90 of the mutant draw changes only when the second edge stream of an angular CU with M of 16 or more starts, and the locked bench's stimulus does not reach the one case where that changes motion; the unit testbench catches it through the field builder's own assertion.
- Survivor 24 (`neighbor_idle` stuck at 1 in `pipeline_idle`) is taken as equivalent by reasoning that no proof has checked, and has no test ([tb/README.rst](tb/README.rst), section 5).

Known weaknesses:
- An 8x8 angular CU takes 14 of the 15 cycles of a list at eight filter columns in the field builder, and 15 on the bottom row of a CTU, so the margin is one cycle or none (plan, section 5). A 16x8 CU takes 27 of its 30 cycles and an 8x16 CU 28, measured at the field builder's CU input in a probed copy of the cycles testbench (run `fb_cadence_1`).
- The interpolator's row history and hold buffer are shift registers whose gates are open in most cycles.
- The layout tool's antenna check does not count SRAM input pins as gates, so long SRAM inputs are buffered beside their pins rather than repaired by the tool.
- Metal density fill is not inserted, and the DRC deck did not check density; filler cells close the rows.
- Slack through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates.
- The layout's area and clock tree move by up to 10,000 um2 and 1.1 ns with small changes of constraint, so settings were judged on routed results, one at a time.

## Using the repository

The project needs these installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with OpenROAD, Yosys, KLayout, Magic and Netgen, Verilator, and the sky130A PDK with the sky130 SRAM macros. `make model` also needs Debian's `rumur`.

Outside CI, make needs four variables in the environment, which `.ci/run` sets to these defaults when they are unset:

| Variable | CI default | Use |
|---|---|---|
| `PDK_ROOT` | `/opt/pdk` | folder of the installed PDKs |
| `PDK` | `sky130A` | PDK name under `PDK_ROOT` |
| `FLOW_HOME` | `/opt/orfs/flow` | OpenROAD-flow-scripts' flow folder |
| `PYTHON_EXE` | `/opt/eda/bin/python3` | Python with the `klayout` module, for the GDS merge and the pin-shape copy |

The test command, which CI runs through `.ci/run`, is:

    make ci

It synthesizes the design and proves the netlist equal to the RTL, runs the layout flow through global placement and proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed DEF at both grades and the floorplan check (with a run on a corrupted copy that must fail), runs the sign-off groups `lock`, `design`, `bench`, `coverage` and `mutants`, runs every bench run in lockstep against the cycle reference with the standard's mends applied to it (with an older RTL that must mismatch), runs both stepping B forms in lockstep over every stepping B bench run (with a broken patch that must mismatch), runs the four-state reset check (with a broken copy that must fail), and runs the unit testbenches (those of the mutant survivors also with their mutant applied, which must fail).

Other targets are listed in the following table.

| Target | Result |
|---|---|
| `make synth` | netlist in build/synth/ |
| `make place` | placed DEF in build/layout/ |
| `make final` | routed DEF, GDS and netlist in build/layout/final/ |
| `make signoff` | every stage of both revisions from a clean checkout to GDS, the whole sign-off runs of both revisions at both grades (one after the other), the project's own checks of both, the ECO's equivalence check and both revisions' hand-off views at both grades; `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS_90` (by default the same) those of the 90 MHz runs, whose failure fails make only after every 80 MHz run |
| `make own-checks` | floorplan, lockstep, scan shift, reset X and scan_en arrival checks, each with its bad-input run |
| `make handoff` | hand-off views of both revisions at 80 MHz in build/handoff/base/ and build/handoff/stepping_b/, and at 90 MHz in build/handoff/base_90/ and build/handoff/stepping_b_90/: GDS, LEF abstract, netlist, and SPEF, Liberty and a standalone SDC of each mode for ss, tt and ff |
| `make stepping-b-rtl`, `make stepping-b-synth` | the stepping B RTL (the base RTL with [eco/stepping_b.patch](eco/stepping_b.patch)) and its netlist in build/stepping_b/ |
| `make eco-trial` | the stepping B patch on the base's clock-tree database, with setup on placement and global routes |
| `make eco` | the stepping B ECO on the routed base database, in build/stepping_b/layout/ |
| `make equivalence-eco`, `make equivalence-eco-bad` | equivalence of the ECO's netlist with the stepping B RTL, and its run on a copy with one hit inverter tied low |
| `make own-checks-stepping-b` | floorplan, scan shift, netlist reset and scan_en arrival checks on the ECO's layout |
| `make lockstep-stepping-b` | the current stepping B RTL beside its survivor-rule form over every stepping B bench run |
| `make model` | the Murphi models of the fill protocol and the lookup pipeline (outside CI, about five minutes) |
| `make lockstep` | every bench run on the current RTL beside the cycle reference with [tests/cases/cycle_reference_mends.patch](tests/cases/cycle_reference_mends.patch) applied |
| `make scan-shift` | shift through every scan chain of the final netlist |
| `make scan-enable` | the arrival of scan_en at the SCE pin of every scan flop and clock gate under the shift constraints at ss_100C_1v60, on the routed layout; `make scan-enable-bad` opens one SCE pin, which must fail |
| `make bench` | every bench run in Verilator |
| `make unit-tests`, `make unit-tests-mutants` | the unit testbenches of tests/unit/ on the RTL, and those of the mutant survivors with their mutant applied, which must fail |
| `make report-setup-units` | setup endpoints of the routed layout by unit and slack band at ss_100C_1v60, at the grade of `CORE_PERIOD_NS` (90 MHz unless given) |
| `make power-report` | the power check of sign-off on the routed layout, broken down by class and origin, and the clock-gating coverage by unit, in build/power/; `make power-report-bad` and `make gating-coverage-bad` run the scripts on broken inputs |
| `make report-clock-tree` | insertion delay, skew, levels, port register and SRAM clock arrivals and the hit registers' offset; `make report-clock-tree-hit-bad` moves the hit registers away, which must fail |
| `make handoff-input-hold-bad` | the input hold check of the hand-off views on a constraint with one input 1 ns early, which must fail |

`build/` may be a link to a cache folder; a clean checkout rebuilds every result from committed files.

## RTL freeze and cycle reference

The RTL is frozen at commit `a443050`, whose netlist is the trial netlist of the layout runs. That commit is the cycle reference (`CYCLE_REFERENCE` in the Makefile): every later base-revision RTL must match it at every port in every cycle over the whole testbench, which `make lockstep` checks. Since the standard's sample rounding and angular prediction change prediction and motion at the ports, the reference is compared with the same mends applied by [tests/cases/cycle_reference_mends.patch](tests/cases/cycle_reference_mends.patch), which leaves its lookup loop and fetch path as the commit has them. The lockstep thus shows the lookup loop cycle-exact, and no longer compares the field builder, neighbour unit and interpolator with an older implementation. The outline is fixed at the die and core given in the plan (section 11). Later RTL changes need a reason from a report, a review or a failing test. The rework of the lookup loop for stepping B, with the reason of each step in [runs/rtl_rework_1.rst](runs/rtl_rework_1.rst), release 1.1's clock gates, each called for by a line of release 1.0's power report ([runs/power_area_1.rst](runs/power_area_1.rst)), and the standard's rounding and angular prediction with the register read mend, each called for by a failing run of the testbench or by a reset case ([runs/standard_mends_1.rst](runs/standard_mends_1.rst)), are the changes so far.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, internal interfaces, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, command and beat formats, registers, reset rules |
| [doc/design_review.rst](doc/design_review.rst) | findings against the plan and their resolution |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, supplies, hand-off views, clocks, test |
| [doc/release.rst](doc/release.rst) | releases 1.0 to 1.2: the commits, the clean-checkout runs, what was signed off and the deliverables; the state of the current design |
| [doc/models.rst](doc/models.rst) | the Murphi models of the lookup protocol |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |
