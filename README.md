# luma_inter

`luma_inter` is the luma inter-prediction block of a 1080p30 AVS3 decoder. It takes coding-unit commands from the syntax parser, derives the motion of every 8x8 subblock (explicit motion or angular motion vector prediction), fetches reference samples through an 8 KB, 32-line, fully associative line cache, and filters them with 8-tap quarter-sample filters into 8x8 predictions for reconstruction. Every subblock's motion also leaves for the motion store. The block is built in sky130hd at 80 MHz as one flat level with ten SRAM macros, four filter columns wide.

![Routed layout of the base revision](doc/layout.png)

**The base revision is signed off; stepping B is not.** The recorded whole sign-off run of the routed base revision ended SIGNOFF PASS with 29 checks passed ([runs/signoff_2.rst](runs/signoff_2.rst)), and the project's own checks pass on the same layout. The functional ECO of stepping B has missed its targets in three attempts ([runs/eco_stepping_b_1.rst](runs/eco_stepping_b_1.rst), [runs/eco_stepping_b_2.rst](runs/eco_stepping_b_2.rst), [runs/eco_stepping_b_3.rst](runs/eco_stepping_b_3.rst)): its best routed layout adds 292 cells and moves none, but misses setup by 21.7 ns, repair of its new cells within 300 cells still leaves -10.1 ns at placement, and it is not yet proven equal to the stepping B RTL. Every open item stands in [signoff/pending](signoff/pending) with its figure, as does the locked planned size, which misstates the specification's estimate.

## Targets and results

The targets of the specification's requirements are compared with the measured results in the following table. Figures come from the routed base revision (layout run `layout_route_3`, netlist of commit `a443050`) and its recorded sign-off run `signoff_2`, unless the run column says otherwise; the runs are recorded in [runs/](runs/).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | 12.5 ns, slack >= 0 | +0.685 ns (func), +3.957 ns (shift) | `signoff_2`, `slack` |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | slack >= 0 | +0.097 ns at ff_n40C_1v95 (both modes) | `signoff_2`, `slack` |
| Port budgets and skew at port registers | locked limits | met, port register skew 0.157 ns at ss | `signoff_2`, `sdc`, `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | `signoff_2`, `electrical` |
| Cycles per list, lines hitting | at most 30 | 30 | `signoff_2`, `goals` |
| Hit-path latency | at most 24 cycles | 23 | `signoff_2`, `goals` |
| Cells (planned about 38,000) | filter columns 4 to 8 | 44,240 at 4 columns, 50,288 at 8 | [runs/synthesis.rst](runs/synthesis.rst) |
| Utilization | 45% | 46.6% placed (cells, taps and macros over the core) | CI floorplan check |
| Outline | about 2:1, long west to east | die 3,552.6 x 1,781.6 um, 1.99:1 | CI floorplan check |
| Static IR drop per rail | at most 3% | 0.47% (8.4 mV) at 127.7 mW fed at the met5 strap ends, estimate | [runs/signoff_ir_1.rst](runs/signoff_ir_1.rst) |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | `signoff_2`, `routing` |
| DRC and LVS | clean | DRC clean (kit deck, 0 markers); LVS clean | `signoff_2`, `drc`, `lvs` |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | `signoff_2`, `coverage` |
| Stepping B ECO, size | at most 300 cells added or moved | 292 added, none moved (2,715 when the resynthesized cones are copied) | [runs/eco_stepping_b_2.rst](runs/eco_stepping_b_2.rst) |
| Stepping B ECO, targets | equivalent to the changed RTL, every target kept | not met: setup -21.7 ns at ss routed (-10.1 ns placed after repair of the new cells), slew pins over, equivalence undecided | [runs/eco_stepping_b_2.rst](runs/eco_stepping_b_2.rst), [runs/eco_stepping_b_3.rst](runs/eco_stepping_b_3.rst) |

Figures that involve the SRAMs rest on their typical-only Liberty views, so slack through the SRAMs, power and IR drop are estimates.

## Using the repository

The project needs these installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with OpenROAD, Yosys, KLayout, Magic and Netgen, Verilator, and the sky130A PDK with the sky130 SRAM macros. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It synthesizes the design and proves the netlist equal to the RTL, runs the layout flow through global placement and proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed DEF and the floorplan check (with a run on a corrupted copy that must fail), runs the sign-off groups `lock`, `design`, `bench`, `coverage` and `mutants`, runs every bench run in lockstep against the cycle reference (with an older RTL that must mismatch), and runs the four-state reset check (with a broken copy that must fail).

Other targets are listed in the following table.

| Target | Result |
|---|---|
| `make synth` | netlist in build/synth/ |
| `make place` | placed DEF in build/layout/ |
| `make final` | routed DEF, GDS and netlist in build/layout/final/ |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the project's own checks and the hand-off views |
| `make own-checks` | floorplan, lockstep, scan shift and reset X checks, each with its bad-input run |
| `make handoff` | hand-off views of the base revision in build/handoff/base/: GDS, LEF abstract, netlist, and SPEF, Liberty and a standalone SDC of each mode for ss, tt and ff |
| `make stepping-b-rtl`, `make stepping-b-synth` | the stepping B RTL (the base RTL with [eco/stepping_b.patch](eco/stepping_b.patch)) and its netlist in build/stepping_b/ |
| `make eco-cones` | the size of the resynthesized stepping B cones against the routed base netlist |
| `make eco-patch`, `make eco` | the stepping B netlist patch of the routed base netlist, and its layout on the base database in build/stepping_b/layout/ |
| `make equivalence-eco-patch`, `make equivalence-eco` | equivalence of the patched netlist and of the ECO's final netlist with the stepping B RTL |
| `make model` | the Murphi models of the fill protocol and the lookup pipeline (outside CI, about five minutes) |
| `make lockstep` | every bench run on the current RTL beside the cycle reference |
| `make scan-shift` | shift through every scan chain of the final netlist |
| `make bench` | every bench run in Verilator |

`build/` may be a link to a cache folder; a clean checkout rebuilds every result from committed files.

## RTL freeze and cycle reference

The RTL is frozen at commit `a443050`, whose netlist is the trial netlist of the layout runs. That commit is the cycle reference (`CYCLE_REFERENCE` in the Makefile): every later base-revision RTL must match it at every port in every cycle over the whole testbench, which `make lockstep` checks. The outline is fixed at the die and core given in the plan (section 11). Later RTL changes need a reason from a report, a review or a failing test.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, internal interfaces, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, command and beat formats, registers, reset rules |
| [doc/design_review.rst](doc/design_review.rst) | findings against the plan and their resolution |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, supplies, hand-off views, clocks, test |
| [doc/models.rst](doc/models.rst) | the Murphi models of the lookup protocol |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and the step each runs |

## Status

A flat design has no flat-timing script, because the sign-off command times the whole block in one piece.

What has been run, and its verdict, is given in the following table.

| Check | Verdict | Where |
|---|---|---|
| Sign-off groups of CI (lock, design, bench, coverage, mutants) | pass | CI |
| Sign-off, recorded whole run on the routed base revision | SIGNOFF PASS, 29 checks | [runs/signoff_2.rst](runs/signoff_2.rst) |
| Equivalence, synthesized and placed netlists against the RTL | pass | CI |
| Lockstep against the cycle reference, all eleven bench runs | pass | CI |
| Murphi models, both replacement rules and three broken variants | pass | `make model` |
| Scan shift through all 16 chains of the final netlist | pass | [runs/layout_route_3.rst](runs/layout_route_3.rst) |
| Four-state reset check, RTL and final netlist | pass | CI (RTL), [runs/layout_route_3.rst](runs/layout_route_3.rst) (netlist) |
| Floorplan and scan targets of the placed design | pass | CI |
| Hand-off views of the base revision against the final DEF | pass | [runs/handoff_base_1.rst](runs/handoff_base_1.rst) |
| Stepping B ECO: patch size, frozen base, routing, antennas | pass (292 of 300 cells, no base cell moved) | [runs/eco_stepping_b_2.rst](runs/eco_stepping_b_2.rst) |
| Stepping B ECO: setup and electrical | fail: -21.7 ns at ss, 1,039 slew and 67 capacitance pins; after repair of the new cells -10.1 ns and 336 slew pins at placement, and the router did not converge | signoff/pending |
| Stepping B ECO: equivalence with the stepping B RTL | undecided (exit 2) on the wait's cone | signoff/pending |
| Equivalence of the base final netlist against the stepping B RTL (bad input of the ECO check) | undecided after 1,860 s, a miss | signoff/pending |

The stepping B RTL passes every top-level testbench run in the simulator, including `cache_stepping_b`, which checks its victim choice. The netlist patch cuts the routed base netlist at its own nets of the lookup loop and adds 292 cells, and it agrees with the resynthesized stepping B netlist on 8,192 simulated states. Its first layout is frozen-clean and router-clean, but the survivor select follows the candidate slots, which the ranker gives about 11 ns after the clock edge, so setup fails by 21.7 ns before any repair. Sizing and buffering the new cells within the limit gives -10.1 ns at placement. The select's inputs arrive at 11.7 to 12.7 ns, while the base logic behind the lookup terms needs its result by 10.6 to 11.9 ns, so no sizing of this cut closes setup. Stepping B at 80 MHz needs the select moved into the loop's base logic, which is more than 300 cells, or a relaxed clock for that revision. Stepping B's sign-off and hand-off views are not done.

Known weaknesses, found by the runs and their reviews:

- The east region is nearly empty: the placer puts the interpolator in the channel between the bank rows, and no fence holds it east. Timing is met, but the outline carries unused area.
- Hold slack at ff_n40C_1v95 is thin (+0.097 ns, on `reg_addr[6]` into the held address register), and gating the scan outputs moved the clock tree's insertion delay by 0.3 ns between two routed runs.
- Metal density fill is not inserted, and the DRC deck did not check density; filler cells close the rows.
- Slack through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates. The IR drop is fed at both ends of each met5 strap, where the decoder's grid joins the block; the whole run `signoff_2` fed it over the whole straps (0.034%).
- The layout tool's own extraction gives 0.33 ns less setup slack than sign-off's on the worst path, so the hand-off parasitics come from OpenROAD's extractor (see [tools/README.rst](tools/README.rst)).
- Three mutants survive, each argued to change no output in tb/README.rst; one of them shows that `neighbor_idle` is redundant in the pipeline idle.
