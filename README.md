# luma_inter

`luma_inter` is the luma inter-prediction block of a 1080p30 AVS3 decoder. It takes coding-unit commands from the syntax parser, derives the motion of every 8x8 subblock (explicit motion or angular motion vector prediction), fetches reference samples through an 8 KB, 32-line, fully associative line cache, and filters them with 8-tap quarter-sample filters into 8x8 predictions for reconstruction. Every subblock's motion also leaves for the motion store. The block is built in sky130hd at 80 MHz as one flat level with ten SRAM macros, four filter columns wide, and is delivered in two revisions: the base revision and stepping B, whose line cache leaves hit lines out of its victim choice and which is made by an ECO on the base layout.

![Routed layout of the base revision](doc/layout.png)

**Both revisions are signed off as release 1.0, built from commit `927dd83`.** One `make signoff` run from a clean checkout of commit `927dd83`, with an empty build folder, rebuilt both revisions to GDS and ended SIGNOFF PASS for both sign-off configurations under the release bars, with 30 checks for the base and 31 for stepping B, the lock and the recorded figures compared (run `release_2`, [runs/release_1.rst](runs/release_1.rst) and [doc/release.rst](doc/release.rst)). Its figures equal those of the recorded whole runs `signoff_5` (base, [runs/signoff_5.rst](runs/signoff_5.rst)) and `signoff_eco_2` (stepping B, [runs/signoff_eco_2.rst](runs/signoff_eco_2.rst)), which the tables below quote. The stepping B ECO replaces 64 ranker gates and adds 219 cells within the limit of 300, moves no base cell, and its netlist is proven equal to the stepping B RTL. The project's own checks pass on both layouts, and both revisions' hand-off views are built and checked.

## Targets and results

The targets of the specification's requirements are compared with the measured results in the following tables. Every figure names its run; the runs are recorded in [runs/](runs/), and the commit that a run was made from is given in its record.

The base revision's figures come from its recorded whole sign-off run `signoff_5` on the layout of commit `49a964c`, unless the run column says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | 12.5 ns, slack >= 0 | +0.294 ns (func), +4.479 ns (shift) | `signoff_5`, `slack` |
| Hold at every corner, 50 ps uncertainty | slack >= 0 | +0.075 ns at ff_n40C_1v95 (both modes) | `signoff_5`, `slack` |
| Port budgets and skew at port registers | locked limits | met, port register skew 0.232 ns | `signoff_5`, `sdc`, `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | `signoff_5`, `electrical` |
| Cycles per list, lines hitting | at most 30 | 30 | `signoff_5`, `goals` |
| Hit-path latency | at most 24 cycles | 23 | `signoff_5`, `goals` |
| Cells | planned 44,240 at four columns; locked ceiling 76,000 | 46,707 after synthesis (the rework adds 2,467) | [runs/rtl_rework_1.rst](runs/rtl_rework_1.rst) |
| Outline | about 2:1, long west to east; die area 6,320,000 to 6,340,000 um2 | die 3,552.6 x 1,781.6 um (6,329,277 um2), 1.99:1 | `signoff_5`, `goals` |
| Utilization | 45% | 46.9% placed, 47.7% routed | CI floorplan check, `signoff_5` |
| Static IR drop per rail | at most 3% | 0.45% (8.2 mV) at 129.5 mW, fed at the met5 strap ends, estimate | `signoff_5`, `ir`, `power` |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | `signoff_5`, `routing` |
| DRC and LVS | clean | DRC clean (kit deck, 0 markers, density not checked); LVS clean | `signoff_5`, `drc`, `lvs` |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | `signoff_5`, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90% | `signoff_5`, `mutants` |
| Cycle match with the cycle reference `a443050` | every port, every cycle, every bench run | 11 of 11 runs match | `make lockstep` (CI) |
| Hand-off views | GDS, LEF, netlist, Liberty and SPEF at three corners, SDC per mode | built and checked against the final DEF; three bad inputs fail | `make handoff-base`, `make handoff-bad` |

Stepping B's figures come from its recorded whole sign-off run `signoff_eco_2` on the ECO's layout of commit `9a42f3c` (`eco_stepping_b_8`), unless the run column says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | the stepping B victim rule (interface specification, section 8.3), cycle by cycle | the restated rule agrees with the survivor rule in every model state; both stepping B RTL forms run in lockstep over all 11 bench runs; all 11 `_stepping_b` bench runs pass | `make model`, `make lockstep-stepping-b`, `signoff_eco_2`, `bench` |
| Equivalence of the layout's netlist with the stepping B RTL | proven | EQUIVALENT (exit 0, 2 min); a copy with one hit inverter tied low fails and is traced to that inverter; sign-off's `equiv` and `rtl` pass | `make equivalence-eco`, `make equivalence-eco-bad`, `signoff_eco_2` |
| ECO size | at most 300 cells added or moved | 219 added (64 replaced), no base cell moved | `signoff_eco_2`, `goals`, `frozen` |
| Frozen base | macros, clock tree, placement, pins, outline kept | pass | `signoff_eco_2`, `frozen` |
| Setup at ss_100C_1v60 | slack >= 0 | +0.046 ns (func), +4.478 ns (shift) | `signoff_eco_2`, `slack` |
| Hold | slack >= 0 | +0.075 ns at ff_n40C_1v95 | `signoff_eco_2`, `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | `signoff_eco_2`, `electrical` |
| Static IR drop, power | at most 3% | 0.45% (8.2 mV) at 129.4 mW, estimate | `signoff_eco_2`, `ir`, `power` |
| DRC, LVS, routing, antennas | clean, met1 to met4 | DRC clean (density not checked), LVS clean, 0 router violations | `signoff_eco_2` |
| Coverage, mutants | 90%; 85% and 70% | 99.5% lines, 98.5% branches; 93.3% and 90% | `signoff_eco_2` |
| ECO trial before routing | setup met with 0.2 ns on global routes | not met: -0.261 ns on fresh global routes of the whole design | [runs/eco_trial_1.rst](runs/eco_trial_1.rst) |
| Floorplan, scan shift through 16 chains, reset X on the netlist | pass | pass | `make own-checks-stepping-b` |
| Hand-off views | as the base revision's | built and checked against the ECO's final DEF | [runs/handoff_2.rst](runs/handoff_2.rst) |

Figures that involve the SRAMs rest on their typical-only Liberty views, so slack through the SRAMs, power and IR drop are estimates.

## Closed and open

Closed:
- The lookup loop was reworked, cycle-exactly, so that stepping B's change is a gate per line at the ranker's input: the pointer is held as a mask, the per-line hits are held in a register found a cycle ahead, and a line is pinned when hit or taken ([runs/rtl_rework_1.rst](runs/rtl_rework_1.rst)). Every bench run matches the cycle reference `a443050` in lockstep. A review worked six groups of cases through the rework and found no functional fault ([doc/design_review.rst](doc/design_review.rst), section 2).
- Stepping B's rule is restated as the base rule on the lines that the group does not hit, with its argument in the plan (section 6.2), a model proof that both forms agree, and a lockstep of both RTL forms.
- The interpolator and the motion output are held in the east region by a fence ([runs/layout_floorplan_east.rst](runs/layout_floorplan_east.rst)).
- Both revisions are signed off by recorded whole runs, and both revisions' hand-off views are built and checked ([runs/handoff_2.rst](runs/handoff_2.rst)).
- Release 1.0: a clean-checkout `make signoff` run signed off both revisions and wrote both sets of views ([runs/release_1.rst](runs/release_1.rst)); the release is recorded in [doc/release.rst](doc/release.rst) by its commit, `927dd83`. The scripts and documents have had a style pass.
- The stepping B ECO on the routed base: 64 ranker gates widened by the hit, 219 cells added, repair on placement and on the routed wires, proven equal to the stepping B RTL ([runs/eco_stepping_b_4.rst](runs/eco_stepping_b_4.rst)).
- Equivalence targets are named by the step, the hand-off SDC is standalone for each mode, and the locked limits hold the outline.

Open:
- The ECO trial on the placed base missed its aim of +0.2 ns on global routes ([runs/eco_trial_1.rst](runs/eco_trial_1.rst)); the routed ECO meets setup after repair on the routed wires, by 0.046 ns.
- Four mutants survive the bench, two of the 30 and two of the 20 in control logic, and the check passes with 93.3% and 90%. The one in the ranker (entry 50 of the count ahead, reached only with 29 lines unavailable) is a weakness of the bench, which no case reaches yet. The other three are believed to change no output, but the check did not decide them ([tb/README.rst](tb/README.rst), section 5).

Known weaknesses:
- Hold at ff_n40C_1v95 is thin (+0.075 ns, in both modes), and stepping B's setup margin is 0.046 ns.
- Under an ideal input edge, as the timing models assume, `scan_in[6]` misses hold by 0.023 ns and `fabric_rsp_data[10]` by 0.006 ns at ff_n40C_1v95. With the sign-off driver every input meets hold by +0.075 ns. The top level's drivers must add at least 0.03 ns there ([doc/integration.rst](doc/integration.rst), section 2).
- The hit register's clock arrives 0.3 to 0.5 ns after the ranker's other registers, which costs the ECO's paths; the flow does not balance it.
- The layout tool's antenna check does not count SRAM input pins as gates, so long SRAM inputs are buffered beside their pins (404 buffers) rather than repaired by the tool.
- Utilization is 46.9% placed and 47.7% routed, against 45% planned, after the rework added 2,467 cells to a fixed outline.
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
| `make own-checks` | floorplan, lockstep, scan shift and reset X checks, each with its bad-input run |
| `make handoff` | hand-off views of both revisions in build/handoff/base/ and build/handoff/stepping_b/: GDS, LEF abstract, netlist, and SPEF, Liberty and a standalone SDC of each mode for ss, tt and ff |
| `make stepping-b-rtl`, `make stepping-b-synth` | the stepping B RTL (the base RTL with [eco/stepping_b.patch](eco/stepping_b.patch)) and its netlist in build/stepping_b/ |
| `make eco-trial` | the stepping B patch on the base's clock-tree database, with setup on placement and global routes |
| `make eco` | the stepping B ECO on the routed base database, in build/stepping_b/layout/ |
| `make equivalence-eco`, `make equivalence-eco-bad` | equivalence of the ECO's netlist with the stepping B RTL, and its run on a copy with one hit inverter tied low |
| `make own-checks-stepping-b` | floorplan, scan shift and netlist reset checks on the ECO's layout |
| `make lockstep-stepping-b` | the current stepping B RTL beside its survivor-rule form over every stepping B bench run |
| `make model` | the Murphi models of the fill protocol and the lookup pipeline (outside CI, about five minutes) |
| `make lockstep` | every bench run on the current RTL beside the cycle reference |
| `make scan-shift` | shift through every scan chain of the final netlist |
| `make bench` | every bench run in Verilator |

`build/` may be a link to a cache folder; a clean checkout rebuilds every result from committed files.

## RTL freeze and cycle reference

The RTL is frozen at commit `a443050`, whose netlist is the trial netlist of the layout runs. That commit is the cycle reference (`CYCLE_REFERENCE` in the Makefile): every later base-revision RTL must match it at every port in every cycle over the whole testbench, which `make lockstep` checks. The outline is fixed at the die and core given in the plan (section 11). Later RTL changes need a reason from a report, a review or a failing test. The rework of the lookup loop for stepping B is the only one so far, with the reason of each step in [runs/rtl_rework_1.rst](runs/rtl_rework_1.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, internal interfaces, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, command and beat formats, registers, reset rules |
| [doc/design_review.rst](doc/design_review.rst) | findings against the plan and their resolution |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, supplies, hand-off views, clocks, test |
| [doc/release.rst](doc/release.rst) | release 1.0: the commit, the clean-checkout run, what was signed off and the deliverables |
| [doc/models.rst](doc/models.rst) | the Murphi models of the lookup protocol |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |
