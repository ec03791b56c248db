# luma_inter

`luma_inter` is the luma inter-prediction block of a 1080p30 AVS3 decoder. It takes coding-unit commands from the syntax parser, derives the motion of every 8x8 subblock (explicit motion or angular motion vector prediction), fetches reference samples through an 8 KB, 32-line, fully associative line cache, and filters them with 8-tap quarter-sample filters into 8x8 predictions for reconstruction. Every subblock's motion also leaves for the motion store. The block is built in sky130hd at 80 MHz as one flat level with ten SRAM macros, four filter columns wide.

![Routed layout of the base revision](doc/layout.png)

**The design is not signed off.** The sign-off command has run whole on the routed base revision ([runs/signoff_1.rst](runs/signoff_1.rst)): 24 checks passed, five that the testbench's last changes had upset passed when run again, and `record` fails until a clean whole run is recorded. One of the project's own checks still misses. Every open item stands in [signoff/pending](signoff/pending) with its figure.

## Targets and results

The targets of the specification's requirements are compared with the measured results in the following table. Figures come from the routed base revision (layout run `layout_route_2`, netlist of commit `a443050`) unless the run column says otherwise; the runs are recorded in [runs/](runs/).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | 12.5 ns, slack >= 0 | +0.83 ns (func), +4.47 ns (shift) | sign-off `slack`, both modes |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | slack >= 0 | +0.086 ns at ff_n40C_1v95 (both modes) | sign-off `slack`, both modes |
| Port budgets and skew at port registers | locked limits | met | sign-off `sdc`, `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | sign-off `electrical` |
| Cycles per list, lines hitting | at most 30 | 30 | bench `workload` |
| Hit-path latency | at most 24 cycles | 23 | bench `workload` |
| Cells (planned about 38,000) | filter columns 4 to 8 | 44,240 at 4 columns, 50,288 at 8 | [runs/synthesis.rst](runs/synthesis.rst) |
| Utilization | 45% | 46.6% placed (cells, taps and macros over the core) | CI floorplan check |
| Outline | about 2:1, long west to east | die 3,552.6 x 1,781.6 um, 1.99:1 | CI floorplan check |
| Static IR drop per rail | at most 3% | 0.034% (0.61 mV) at 127.5 mW, estimate | sign-off `ir` (`signoff_rerun`) |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | sign-off `routing` |
| DRC and LVS | clean | DRC clean (kit deck, 0 markers); LVS clean | sign-off `drc`, `lvs` |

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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and the project's own checks |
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
| Sign-off, whole run on the routed design | 24 pass, 5 pass on rerun, `record` open | [runs/signoff_1.rst](runs/signoff_1.rst) |
| Equivalence, synthesized and placed netlists against the RTL | pass | CI |
| Lockstep against the cycle reference, all eleven bench runs | pass | CI |
| Murphi models, both replacement rules and three broken variants | pass | `make model` |
| Scan shift through all 16 chains of the final netlist | pass | [runs/own_checks.rst](runs/own_checks.rst) |
| Four-state reset check, RTL | pass | CI |
| Four-state reset check, final netlist | miss: `scan_out` unknown in functional mode | signoff/pending |
| Floorplan and scan targets of the placed design | pass | CI |

The functional ECO (stepping B) has its RTL patch, [eco/stepping_b.patch](eco/stepping_b.patch), and its synthesis and placement trial ([runs/stepping_b_trial.rst](runs/stepping_b_trial.rst)); its ECO script, sign-off configuration and hand-off views are not written yet, nor are the hand-off views of the base revision.

Known weaknesses, found by the runs and their reviews:

- The east region is nearly empty: the placer puts the interpolator in the channel between the bank rows, and no fence holds it east. Timing is met, but the outline carries unused area.
- Hold slack at ff_n40C_1v95 is thin (+0.086 ns against a flow margin of 0.10 ns), and the clock tree's mean insertion delay moved by 0.5 ns between two routed runs.
- Metal density fill is not inserted; filler cells close the rows.
- Slack through the SRAMs, power and IR drop rest on typical-only SRAM views and are estimates. The IR drop is fed over every met5 pin shape of each rail.
- Resynthesizing stepping B's RTL adds 1,296 cells, so the ECO must copy only the changed cones of the lookup loop into the frozen database.
- Three mutants survive, each argued to change no output in tb/README.rst; one of them shows that `neighbor_idle` is redundant in the pipeline idle.
