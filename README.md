# luma_inter

`luma_inter` is the luma inter-prediction block of a 1080p30 AVS3 decoder. It takes coding-unit commands from the syntax parser, derives the motion of every 8x8 subblock (explicit motion or angular motion vector prediction), fetches reference samples through an 8 KB, 32-line, fully associative line cache, and filters them with 8-tap quarter-sample filters into 8x8 predictions for reconstruction. Every subblock's motion also leaves for the motion store. The block is built in sky130hd as one flat level with ten SRAM macros, four filter columns wide, and is delivered in two revisions: the base revision and stepping B, whose line cache leaves hit lines out of its victim choice and which is made by an ECO on the base layout. Both revisions come in two speed grades, 80 MHz and 90 MHz, which share one layout.

![Routed layout of the base revision](doc/layout.png)

**Release 1.2 adds a 90 MHz speed grade of both revisions on one layout, and is released by the clean-checkout run `release_4` of commit `78cb524` (exit 0, 192 min; [runs/release_4.rst](runs/release_4.rst), [doc/release.rst](doc/release.rst), section 9).** The layout is closed at 90 MHz (11.111 ns) and signs off both grades. Both revisions give SIGNOFF PASS at 80 MHz under the release bars, and stepping B gives SIGNOFF PASS at 90 MHz. The base revision's 90 MHz grade ends SIGNOFF OPEN and is not signed off: every check passes but the locked testbench's `test=core_reset` run, which fails at 11.111 ns on a fault of the bench's register host and stands on the pending list with its four dependent items (section "Closed and open"). Release 1.1, signed off at 80 MHz by the clean-checkout run `release_3` of commit `451dc91` ([runs/release_3.rst](runs/release_3.rst)), stays buildable from that commit. Release 1.0 is built from commit `927dd83`.

Release 1.2 needs no RTL change. Synthesis and the flow read the 90 MHz period, the tree builder copies clock gates beside their registers, and the base closes the paths that stepping B's patch lengthens with 0.8 ns in hand, so that the ECO also meets 90 MHz ([runs/speed_grade_1.rst](runs/speed_grade_1.rst)). The port budgets of both grades are shares of the period, derived in the plan (section 10).

## Targets and results

The targets of the specification's requirements are compared with the measured results in the following tables. Every figure names its run; the runs are recorded in [runs/](runs/), and the commit that a run was made from is given in its record.

The base revision's release 1.2 figures come from its recorded whole sign-off runs `signoff_7` (80 MHz) and `signoff_90_1` (90 MHz) on layout `t90_l`, and release 1.1's from `signoff_6` at 80 MHz, unless the run column says otherwise.

| Target | Requirement | 1.2 at 80 MHz | 1.2 at 90 MHz | 1.1 at 80 MHz | Run (1.2) |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 29 checks | OPEN: bench, coverage, mutants, gatesim (testbench fault, pending) | PASS, 29 checks | `signoff_7`, `signoff_90_1` |
| Power on the bench workload, tt_025C_1v80 | at most 119.0 mW | 87.1 mW | 98.8 mW | 85.7 mW | `power`, `goals` |
| Clock network power | none | 12.08 mW | 13.58 mW | 10.82 mW | `power` |
| Standard-cell area, one layout for both grades | at most 800,000 um2 (1.2), aim 785,000 | 798,729 um2 | the same layout | 779,794 um2 | `placement`, `goals` |
| Utilization (cells, taps and macros over the core) | 45% planned, 46% aimed | 47.2% | the same | 46.9% | `placement` |
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | slack >= 0 | +1.050 ns (func), +5.121 ns (shift) | +0.244 ns (func), +3.732 ns (shift) | +0.363 ns, +5.054 ns | `slack` |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.112 ns at ff_n40C_1v95 | +0.112 ns | +0.119 ns | `slack` |
| Port budgets (shares of the period at 90 MHz) and port register skew | locked limits | met, port register skew 0.299 ns | met, 0.299 ns | met, 0.262 ns | `sdc`, `clocks` |
| Clock slew at tt | at most 150 ps | 139.8 ps | 139.8 ps | 137.5 ps | `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | no violation | `electrical` |
| Cycles per list, hit-path latency | at most 30, at most 24 cycles | 30, 23 | 30, 23 | 30, 23 | `goals` |
| Cells | locked ceiling 76,000 | 47,506 after synthesis | the same | 45,953 | `size` |
| Outline | die area 6,320,000 to 6,340,000 um2 | 3,552.6 x 1,781.6 um (6,329,277 um2) | the same | the same | `goals` |
| Static IR drop per rail | at most 3% | 0.33% (5.9 mV), estimate | 0.37% (6.7 mV), estimate | 0.33% | `ir` |
| DRC, LVS, routing, antennas | clean, met1 to met4 | clean (density not checked), 0 router violations | clean | clean | `drc`, `lvs`, `routing`, `antenna` |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.9% lines, 99.5% branches; 93.3%, 90% | not judged (testbench fault) | 99.9%, 99.5%; 93.3%, 90% | `coverage`, `mutants` |
| Function at 90 MHz | every bench run passes | -- | 22 of 22 runs of both revisions pass on a copy of the bench with the host fault mended; the locked bench fails `core_reset` | -- | `make bench-90`, `make bench-90-bad` |
| Cycle match with the cycle reference `a443050` | every port, every cycle, every bench run | 11 of 11 runs match | the same RTL | 11 of 11 | `make lockstep` (CI) |
| Input hold with an ideal input edge, ff_n40C_1v95 | slack >= 0 | +0.199 ns (both modes) | +0.199 ns (both modes) | +0.190 ns | `make handoff-base` |
| Hand-off views | GDS, LEF, netlist, Liberty and SPEF at three corners, SDC per mode, for each grade | built and checked against the final DEF in build/handoff/base/ | built and checked in build/handoff/base_90/ | built, 80 MHz only | `make handoff-base` |
| scan_en at the SCE pins of 15,697 scan flops and 340 clock gates, shift mode, ss_100C_1v60 | within the 25 ns budget and the 50 ns period | latest 39.155 ns, slack +13.236 ns | the same layout | +14.607 ns (measured on 1.1) | `make scan-enable` |

Stepping B's release 1.2 figures come from its recorded whole sign-off run `signoff_eco_4` (80 MHz) and `signoff_eco_90_1` (90 MHz) on the ECO's layout of the release 1.2 base, and release 1.1's from `signoff_eco_3`, unless the run column says otherwise.

| Target | Requirement | 1.2 at 80 MHz | 1.2 at 90 MHz | 1.1 at 80 MHz | Run (1.2) |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | `signoff_eco_4` |
| Function | the stepping B victim rule (interface specification, section 8.3), cycle by cycle | both stepping B RTL forms run in lockstep over all 11 bench runs; all 11 `_stepping_b` bench runs pass | 11 of 11 `_stepping_b` runs pass at 11.111 ns on the mended bench | the same | `make lockstep-stepping-b`, `bench`, `make bench-90` |
| Equivalence of the layout's netlist with the stepping B RTL | proven | EQUIVALENT (exit 0) in two legs: the RTL against its synthesized netlist, then that netlist against the routed ECO netlist register by register; sign-off's `equiv` passes | sign-off's `equiv` passes on the same layout | EQUIVALENT (exit 0) | `signoff_eco_4`, `make equivalence-eco` |
| ECO size | at most 300 cells added or moved | 216 added, none moved, no base cell moved | the same layout | 163 added | `goals`, `frozen` |
| Setup at ss_100C_1v60 | at least +0.10 ns at 80 MHz, at least 0 at 90 MHz | +1.049 ns (func) | +0.244 ns (func) | +0.120 ns | `slack`, `goals` |
| Hold | slack >= 0 | +0.112 ns at ff_n40C_1v95 | +0.112 ns | +0.119 ns | `slack` |
| Power | at most 119.0 mW | 86.9 mW | 98.2 mW | 85.5 mW | `power`, `goals` |
| Static IR drop | at most 3% | 0.33% (5.9 mV), estimate | estimate, passes | 0.33% | `ir` |
| DRC, LVS, routing, antennas | clean, met1 to met4 | clean (density not checked), 0 router violations | the same layout | clean | `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | 99.5% lines, 98.6% branches; 86.7% and 90% | passes (the stepping B bench runs pass at 11.111 ns) | 99.5%, 98.6%; 86.7%, 90% | `coverage`, `mutants` |
| Floorplan, scan shift through 16 chains, reset X on the netlist, scan_en arrival | pass | pass (scan_en slack +13.236 ns) | the same layout | pass | `make own-checks-stepping-b` |
| Hand-off views | as the base revision's | built and checked in build/handoff/stepping_b/, input hold with an ideal edge +0.199 ns | built and checked in build/handoff/stepping_b_90/, +0.199 ns | built and checked | `make handoff-stepping-b` |

Figures that involve the SRAMs rest on their typical-only Liberty views, so slack through the SRAMs, power and IR drop are estimates.

## Closed and open

Closed:
- The 90 MHz grade's limits are copied from the lock as they stand, with sign-off configurations of both revisions at 90 MHz beside the 80 MHz ones. Both mode constraint files take the core period from the run, compute the port budgets as shares of it, and bound the resets and crossings at it in both modes ([doc/specification.rst](doc/specification.rst), section 10).
- Release 1.1's layout was measured at 90 MHz: setup -1.026 ns, 290 endpoints, by unit and slack band ([runs/speed_grade_1.rst](runs/speed_grade_1.rst), section 1). The layout flow closes 90 MHz without RTL changes.
- scan_en's transition in the shift mode is checked on the routed layout to every SCE pin (`make scan-enable`, with a bad input), and the integration notes state its requirement ([runs/scan_enable_1.rst](runs/scan_enable_1.rst)).
- The ECO netlist is proven equal to the stepping B RTL (`make equivalence-eco`, exit 0) in two legs, since the direct proof gave no answer within 3,600 s on the release 1.2 ECO, whose tree builder copies clock gates: the RTL against its synthesized netlist with registers free, then that netlist against the routed ECO netlist register by register with the copies of a clock gate taken as copies. Its bad input (one hit inverter tied low) fails with exit 2 (undecided, since the copies of a clock gate then have no partner, with 1,377 points that differ listed), not with exit 1 ([runs/speed_grade_1.rst](runs/speed_grade_1.rst), section 7).
- Every mutant survivor of both revisions has a unit testbench in `tests/` that fails with the mutant applied (`make unit-tests-mutants`, in CI; [tb/README.rst](tb/README.rst), section 6).
- The four faults of the speed grade's plan are in the design review (section 3).
- Release 1.2 by the clean-checkout run `release_4` of commit `78cb524`: both revisions SIGNOFF PASS at 80 MHz with `--release`, stepping B SIGNOFF PASS at 90 MHz, the base SIGNOFF OPEN at 90 MHz on the testbench items alone, every own check and all four view sets passing, the bad inputs failing, and every figure equal to the recorded runs' ([runs/release_4.rst](runs/release_4.rst)).
- Release 1.1 and release 1.0, each signed off by a clean-checkout run ([runs/release_3.rst](runs/release_3.rst), [runs/release_1.rst](runs/release_1.rst)).

Open:
- At 90 MHz the locked testbench fails its `test=core_reset` run: a caller of the bench's register host can miss the end of its own access when the next access takes the host over in the same timestep, and then returns the next access's word. The block returned the right word at its port. The bench is locked, so `bench`, `coverage`, `mutants` and `gatesim` of both 90 MHz configurations stand in signoff/pending, and `make bench-90` runs all 22 runs of both revisions at 11.111 ns on a copy with the host mended (all pass); `make bench-90-bad` shows the locked bench failing ([runs/speed_grade_1.rst](runs/speed_grade_1.rst), section 5).
- The clock tree was not redesigned. The tree builder's trunk is a binary tree from the die's centre whose branches turn back at the quadrant centres; at 90 MHz the release 1.2 tree has 16 to 21 levels and a mean insertion delay of 4.906 ns, against 15 to 19 and 4.617 ns in release 1.1. Gate copies beside their registers (`-clone_clock_gates`) are in; a trunk balanced at the gate inputs is not built ([runs/speed_grade_1.rst](runs/speed_grade_1.rst), section 4).
- Standard-cell area is 798,729 um2, within the bar of 800,000 um2 and above the aim of 785,000 um2. The 0.8 ns margin that stepping B's ECO needs costs about 7,000 um2. Utilization is 47.2% routed against the aim of 46%.
- The project's own clock tree report holds port registers within 0.222 ns of the mean at 90 MHz, and 160 port registers of `clk` lie outside it (-0.270 to +0.220 ns at ss_100C_1v60), against 309 on release 1.1's layout at 90 MHz. They are registers of gated branches that the tree balances only to its 0.15 ns bound plus routing; sign-off's clocks check passes them with 0.299 ns against 0.5 ns.

Known weaknesses:
- The interpolator's row history and hold buffer are shift registers whose gates are open in 92% of cycles.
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

It synthesizes the design and proves the netlist equal to the RTL, runs the layout flow through global placement and proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed DEF at both grades and the floorplan check (with a run on a corrupted copy that must fail), runs the sign-off groups `lock`, `design`, `bench`, `coverage` and `mutants`, runs every bench run in lockstep against the cycle reference (with an older RTL that must mismatch), runs both stepping B forms in lockstep over every stepping B bench run (with a broken patch that must mismatch), runs the four-state reset check (with a broken copy that must fail), runs the unit testbenches of the mutant survivors (each with its mutant applied, which must fail), and runs every bench run of both revisions at 11.111 ns on the mended copy of the bench (with the locked bench, which must fail).

Other targets are listed in the following table.

| Target | Result |
|---|---|
| `make synth` | netlist in build/synth/ |
| `make place` | placed DEF in build/layout/ |
| `make final` | routed DEF, GDS and netlist in build/layout/final/ |
| `make signoff` | every stage of both revisions from a clean checkout to GDS, the whole sign-off runs of both revisions at both grades (one after the other), the project's own checks of both, the ECO's equivalence check and both revisions' hand-off views at both grades; `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS_90` (by default the same) those of the 90 MHz runs, whose failure fails make only after every 80 MHz run |
| `make own-checks` | floorplan, lockstep, scan shift, reset X, scan_en arrival and 90 MHz bench checks, each with its bad-input run |
| `make handoff` | hand-off views of both revisions at 80 MHz in build/handoff/base/ and build/handoff/stepping_b/, and at 90 MHz in build/handoff/base_90/ and build/handoff/stepping_b_90/: GDS, LEF abstract, netlist, and SPEF, Liberty and a standalone SDC of each mode for ss, tt and ff |
| `make stepping-b-rtl`, `make stepping-b-synth` | the stepping B RTL (the base RTL with [eco/stepping_b.patch](eco/stepping_b.patch)) and its netlist in build/stepping_b/ |
| `make eco-trial` | the stepping B patch on the base's clock-tree database, with setup on placement and global routes |
| `make eco` | the stepping B ECO on the routed base database, in build/stepping_b/layout/ |
| `make equivalence-eco`, `make equivalence-eco-bad` | equivalence of the ECO's netlist with the stepping B RTL, and its run on a copy with one hit inverter tied low |
| `make own-checks-stepping-b` | floorplan, scan shift, netlist reset and scan_en arrival checks on the ECO's layout |
| `make lockstep-stepping-b` | the current stepping B RTL beside its survivor-rule form over every stepping B bench run |
| `make model` | the Murphi models of the fill protocol and the lookup pipeline (outside CI, about five minutes) |
| `make lockstep` | every bench run on the current RTL beside the cycle reference |
| `make scan-shift` | shift through every scan chain of the final netlist |
| `make scan-enable` | the arrival of scan_en at the SCE pin of every scan flop and clock gate under the shift constraints at ss_100C_1v60, on the routed layout; `make scan-enable-bad` opens one SCE pin, which must fail |
| `make bench` | every bench run in Verilator |
| `make bench-90`, `make bench-90-bad` | every bench run of both revisions at 11.111 ns on a copy of the bench with the register host's fault mended ([tests/cases/bench_host_result_kept.patch](tests/cases/bench_host_result_kept.patch)), and the locked bench's `core_reset` run at 11.111 ns, which must fail |
| `make unit-tests`, `make unit-tests-mutants` | the unit testbenches of tests/unit/ on the RTL, and each with its mutant survivor applied, which must fail |
| `make report-setup-units` | setup endpoints of the routed layout by unit and slack band at ss_100C_1v60, at the grade of `CORE_PERIOD_NS` (90 MHz unless given) |
| `make power-report` | the power check of sign-off on the routed layout, broken down by class and origin, and the clock-gating coverage by unit, in build/power/; `make power-report-bad` and `make gating-coverage-bad` run the scripts on broken inputs |
| `make report-clock-tree` | insertion delay, skew, levels, port register and SRAM clock arrivals and the hit registers' offset; `make report-clock-tree-hit-bad` moves the hit registers away, which must fail |
| `make handoff-input-hold-bad` | the input hold check of the hand-off views on a constraint with one input 1 ns early, which must fail |

`build/` may be a link to a cache folder; a clean checkout rebuilds every result from committed files.

## RTL freeze and cycle reference

The RTL is frozen at commit `a443050`, whose netlist is the trial netlist of the layout runs. That commit is the cycle reference (`CYCLE_REFERENCE` in the Makefile): every later base-revision RTL must match it at every port in every cycle over the whole testbench, which `make lockstep` checks. The outline is fixed at the die and core given in the plan (section 11). Later RTL changes need a reason from a report, a review or a failing test. The rework of the lookup loop for stepping B, with the reason of each step in [runs/rtl_rework_1.rst](runs/rtl_rework_1.rst), and release 1.1's clock gates, each called for by a line of release 1.0's power report ([runs/power_area_1.rst](runs/power_area_1.rst)), are the changes so far.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, internal interfaces, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, command and beat formats, registers, reset rules |
| [doc/design_review.rst](doc/design_review.rst) | findings against the plan and their resolution |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, supplies, hand-off views, clocks, test |
| [doc/release.rst](doc/release.rst) | release 1.0: the commit, the clean-checkout run, what was signed off and the deliverables; release 1.1; the state of release 1.2 |
| [doc/models.rst](doc/models.rst) | the Murphi models of the lookup protocol |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |
