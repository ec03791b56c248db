# luma_inter

`luma_inter` is the luma inter-prediction block of a 1080p30 AVS3 decoder. It takes coding-unit commands from the syntax parser, derives the motion of every 8x8 subblock (explicit motion or angular motion vector prediction), fetches reference samples through an 8 KB, 32-line, fully associative line cache, and filters them with 8-tap quarter-sample filters into 8x8 predictions for reconstruction. Every subblock's motion also leaves for the motion store. The block is built in sky130hd at 80 MHz as one flat level with ten SRAM macros, four filter columns wide, and is delivered in two revisions: the base revision and stepping B, whose line cache leaves hit lines out of its victim choice and which is made by an ECO on the base layout.

![Routed layout of the base revision](doc/layout.png)

**Release 1.1 recovers power and area at unchanged function, and both of its revisions are signed off.** The block draws 85.7 mW on the bench's workload instead of release 1.0's 129.5 mW, and its standard cells cover 779,794 um2 instead of 827,569 um2. One `make signoff SIGNOFF_FLAGS=--release` run from a clean checkout of commit `451dc91`, with an empty build folder, rebuilt both revisions to GDS and ended SIGNOFF PASS for both sign-off configurations under the release bars, with 30 checks for the base and 31 for stepping B, the lock and the recorded figures compared, in 100 min 36 s (run `release_3`, [runs/release_3.rst](runs/release_3.rst) and [doc/release.rst](doc/release.rst), section 8). Release 1.1 is named by that commit. Release 1.0 is built from commit `927dd83`.

Release 1.1 takes 130 more clock gates on existing enables (270 in all, 93.3% of the flops behind a gate), clocks each SRAM port only in the cycles that use it, stitches the scan chains by clock net, and places and repairs with settings found on routed trials ([runs/power_area_1.rst](runs/power_area_1.rst)). Every RTL change matches the cycle reference `a443050` at every port in every cycle of every bench run, and each netlist is proven equal to its RTL. Stepping B is made anew by an ECO on the release 1.1 base.

## Targets and results

The targets of the specification's requirements are compared with the measured results in the following tables. Every figure names its run; the runs are recorded in [runs/](runs/), and the commit that a run was made from is given in its record.

The base revision's release 1.1 figures come from its recorded whole sign-off run `signoff_6` on layout `int8` ([runs/signoff_6.rst](runs/signoff_6.rst)), and release 1.0's from `signoff_5`, unless the run column says otherwise.

| Target | Requirement | Release 1.1 | Release 1.0 | Run (1.1) |
|---|---|---|---|---|
| Power on the bench workload, tt_025C_1v80 | at most 119.0 mW (release 1.1) | 85.7 mW | 129.5 mW | `signoff_6`, `power`, `goals` |
| Standard-cell area | at most 785,000 um2 (release 1.1) | 779,794 um2 | 827,569 um2 | `signoff_6`, `placement`, `goals` |
| Utilization (cells, taps and macros over the core) | 45% planned, 46% aimed | 46.9% routed | 47.7% routed | `make power-report` on `int8` |
| Clock-gating coverage | none | 93.3% of 15,697 flops, 270 gates | 68.0%, 140 gates | `make power-report` on `int8` |
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | 12.5 ns, slack >= 0 | +0.363 ns (func), +5.054 ns (shift) | +0.294 ns, +4.479 ns | `signoff_6`, `slack` |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.119 ns at ff_n40C_1v95 (both modes) | +0.075 ns | `signoff_6`, `slack` |
| Input hold with an ideal input edge, ff_n40C_1v95 | slack >= 0 (release 1.1) | +0.190 ns (both modes) | -0.023 ns | `make handoff-base` |
| Port budgets and skew at port registers | locked limits | met, port register skew 0.262 ns | met, 0.232 ns | `signoff_6`, `sdc`, `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | `signoff_6`, `electrical` |
| Cycles per list, lines hitting | at most 30 | 30 | 30 | `signoff_6`, `goals` |
| Hit-path latency | at most 24 cycles | 23 | 23 | `signoff_6`, `goals` |
| Cells | planned 44,240 at four columns; locked ceiling 76,000 | 45,953 after synthesis | 46,707 | `signoff_6`, `size` |
| Outline | about 2:1, long west to east; die area 6,320,000 to 6,340,000 um2 | die 3,552.6 x 1,781.6 um (6,329,277 um2), 1.99:1 | the same | `signoff_6`, `goals` |
| Static IR drop per rail | at most 3% | 0.33% (5.9 mV) at 85.7 mW, estimate | 0.45% | `signoff_6`, `ir` |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | the same | `signoff_6`, `routing` |
| DRC and LVS | clean | DRC clean (kit deck, density not checked); LVS clean | clean | `signoff_6`, `drc`, `lvs` |
| Coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | 99.9%, 99.6% | `signoff_6`, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90% | 93.3%, 90% | `signoff_6`, `mutants` |
| Cycle match with the cycle reference `a443050` | every port, every cycle, every bench run | 11 of 11 runs match | 11 of 11 | `make lockstep` (CI) |
| Hand-off views | GDS, LEF, netlist, Liberty and SPEF at three corners, SDC per mode | built and checked against the final DEF; four bad inputs fail | built, three bad inputs | `make handoff-base`, `make handoff-bad`, `make handoff-input-hold-bad` |

Stepping B's release 1.1 figures come from its recorded whole sign-off run `signoff_eco_3` on the ECO's layout of the release 1.1 base ([runs/signoff_eco_3.rst](runs/signoff_eco_3.rst)), and release 1.0's from `signoff_eco_2`, unless the run column says otherwise.

| Target | Requirement | Release 1.1 | Release 1.0 | Run (1.1) |
|---|---|---|---|---|
| Function | the stepping B victim rule (interface specification, section 8.3), cycle by cycle | both stepping B RTL forms run in lockstep over all 11 bench runs; all 11 `_stepping_b` bench runs pass | the same | `make lockstep-stepping-b`, `signoff_eco_3`, `bench` |
| Equivalence of the layout's netlist with the stepping B RTL | proven | EQUIVALENT (exit 0); a copy with one hit inverter tied low fails | the same | `make equivalence-eco`, `make equivalence-eco-bad` |
| ECO size | at most 300 cells added or moved | 163 added (69 ranker gates replaced), no base cell moved | 219 added | `signoff_eco_3`, `goals`, `frozen` |
| Setup at ss_100C_1v60 | slack >= +0.10 ns (release 1.1) | +0.120 ns (func) | +0.046 ns | `signoff_eco_3`, `slack`, `goals` |
| Hold | slack >= 0 | +0.119 ns at ff_n40C_1v95 | +0.075 ns | `signoff_eco_3`, `slack` |
| Power | at most 119.0 mW (release 1.1) | 85.5 mW | 129.4 mW | `signoff_eco_3`, `power`, `goals` |
| Static IR drop | at most 3% | 0.33% (5.9 mV) at 85.5 mW, estimate | 0.45% | `signoff_eco_3`, `ir` |
| DRC, LVS, routing, antennas | clean, met1 to met4 | DRC clean (density not checked), LVS clean, 0 router violations | clean | `signoff_eco_3` |
| Coverage, mutants | 90%; 85% and 70% | 99.5% lines, 98.6% branches; 86.7% and 90% | 99.5%, 98.5%; 93.3%, 90% | `signoff_eco_3` |
| Floorplan, scan shift through 16 chains, reset X on the netlist | pass | pass | pass | `make own-checks-stepping-b` |
| Hand-off views | as the base revision's | built and checked, input hold with an ideal edge met | built and checked | `make handoff-stepping-b` |

Figures that involve the SRAMs rest on their typical-only Liberty views, so slack through the SRAMs, power and IR drop are estimates.

## Closed and open

Closed:
- Release 1.1: a clean-checkout `make signoff` run under the release bars signed off both revisions, passed every own check and wrote both sets of views ([runs/release_3.rst](runs/release_3.rst)).
- Release 1.1's power and area recovery: the power and area breakdown by class and origin and the clock-gating coverage are measured by the project's own scripts (`make power-report`), the causes are found in release 1.0's layout, and each fix was judged on routed trials ([runs/power_area_1.rst](runs/power_area_1.rst)).
- Every input meets hold at ff with an ideal input edge, so the timing models ask no driver delay of the top level; the hand-off views check it.
- The hit registers' clock lies 0.017 ns from the mean of the lookup loop's other registers (`make report-clock-tree`, held within 0.1 ns). The 0.3 to 0.5 ns of the release 1.0 records compared a late-derated launch with an early-derated capture.
- The lookup loop was reworked, cycle-exactly, so that stepping B's change is a gate per line at the ranker's input ([runs/rtl_rework_1.rst](runs/rtl_rework_1.rst)). Stepping B's rule is restated as the base rule on the lines that the group does not hit, with a model proof that both forms agree and a lockstep of both RTL forms.
- The interpolator and the motion output are held in the east region by a fence ([runs/layout_floorplan_east.rst](runs/layout_floorplan_east.rst)).
- Release 1.0: a clean-checkout `make signoff` run signed off both revisions and wrote both sets of views ([runs/release_1.rst](runs/release_1.rst)); the release is recorded in [doc/release.rst](doc/release.rst) by its commit, `927dd83`.

Open:
- Utilization is 46.9% routed against the aim of 46%. The macros take 33.4% of the core, and the aim needs about 57,000 um2 less of standard cells ([runs/power_area_1.rst](runs/power_area_1.rst), section 7).
- Four mutants survive the bench, two of the 30 and two of the 20 in control logic, and a fifth is set aside by sign-off's rule; the check passes with 93.3% and 90%. The one in the ranker (entry 50 of the count ahead) is a weakness of the bench, which no case reaches yet. The one in the read sequencer turns on a bank's read clock in a cycle that reads nothing, which no port can see. The other two are believed to change no output, but the check did not decide them ([tb/README.rst](tb/README.rst), section 5).

Known weaknesses:
- The project's own clock tree report holds port registers within 0.25 ns of the mean arrival, and 158 port registers of `clk` lie outside it (-0.299 to +0.106 ns at ss_100C_1v60); sign-off's clocks check passes them with 0.262 ns against its 0.5 ns.
- The interpolator's row history and hold buffer are shift registers whose gates are open in 92% of cycles, and still draw 5.4 mW of sequential power.
- The layout tool's antenna check does not count SRAM input pins as gates, so long SRAM inputs are buffered beside their pins rather than repaired by the tool.
- Metal density fill is not inserted, and the DRC deck did not check density; filler cells close the rows.
- Slack through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates.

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

It synthesizes the design and proves the netlist equal to the RTL, runs the layout flow through global placement and proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed DEF and the floorplan check (with a run on a corrupted copy that must fail), runs the sign-off groups `lock`, `design`, `bench`, `coverage` and `mutants`, runs every bench run in lockstep against the cycle reference (with an older RTL that must mismatch), runs both stepping B forms in lockstep over every stepping B bench run (with a broken patch that must mismatch), and runs the four-state reset check (with a broken copy that must fail).

Other targets are listed in the following table.

| Target | Result |
|---|---|
| `make synth` | netlist in build/synth/ |
| `make place` | placed DEF in build/layout/ |
| `make final` | routed DEF, GDS and netlist in build/layout/final/ |
| `make signoff` | every stage of both revisions from a clean checkout to GDS, both whole sign-off runs, the project's own checks of both, the ECO's equivalence check and both revisions' hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | floorplan, lockstep, scan shift, reset X and scan_en arrival checks, each with its bad-input run |
| `make handoff` | hand-off views of both revisions in build/handoff/base/ and build/handoff/stepping_b/: GDS, LEF abstract, netlist, and SPEF, Liberty and a standalone SDC of each mode for ss, tt and ff |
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
| `make power-report` | the power check of sign-off on the routed layout, broken down by class and origin, and the clock-gating coverage by unit, in build/power/; `make power-report-bad` and `make gating-coverage-bad` run the scripts on broken inputs |
| `make report-clock-tree` | insertion delay, skew, port register and SRAM clock arrivals and the hit registers' offset; `make report-clock-tree-hit-bad` moves the hit registers away, which must fail |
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
| [doc/release.rst](doc/release.rst) | release 1.0: the commit, the clean-checkout run, what was signed off and the deliverables; the state of release 1.1 |
| [doc/models.rst](doc/models.rst) | the Murphi models of the lookup protocol |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |
