.. ===========================================================================
.. speed_grade_1.rst : 90 MHz grade, measurement and closure
.. ===========================================================================

======================================
90 MHz speed grade, first closure runs
======================================

1 Release 1.1 at 90 MHz
=======================

The release 1.1 base layout (commit ``451dc91``, rebuilt by run
``release_3``) was timed with the 90 MHz constraints in a timing-only
sign-off run (``signoff run signoff/luma_inter_90.toml --only timing``, run
``measure_90``). Every timing check passed except setup in the functional
mode at ss_100C_1v60:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -1.0256 ns (at least 0),
         u_fetch_unit.u_lookup_loop.stage[47]$_DFF_P_/Q to
         u_fetch_unit.u_lookup_loop.event_replay[1]$_DFF_PP0_/D;
         290 of 32180 endpoints miss, by 79.54 ns in all
   PASS  sdc          23 of 23 items passed
   figures: period_ns=11.111 setup_slack_ns=-1.0256 hold_slack_ns=0.11912
            max_delays_ns=11.111

The failing endpoints by unit are given in the following table
(``make report-setup-units`` on the same layout with sign-off's SPEF). The
band columns count the endpoints below -0.5 ns and below -0.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 10 36

   * - Unit
     - Count
     - < -0.5
     - < -0.2
     - Worst (ns)
     - Worst path
   * - ``u_fetch_unit.u_lookup_loop``
     - 101
     - 32
     - 73
     - -1.026
     - ``stage[47]`` to ``event_replay[1]``
   * - ``u_fetch_unit.u_read_sequencer``
     - 86
     - 11
     - 42
     - -0.804
     - ``stage[47]`` to the enable of entry 0's gate
   * - ``u_interpolator``
     - 45
     - 4
     - 24
     - -0.684
     - ``u_line_aligner.seg_info[26]`` to ``history[0][12]``
   * - ``u_field_builder.u_queue``
     - 27
     - 0
     - 7
     - -0.405
     - ``stage_b_index[6]`` to slot 4
   * - ``u_register_block``
     - 14
     - 0
     - 7
     - -0.328
     - ``replay_count[0]`` to ``replay_count[30]``
   * - ``u_fetch_unit.u_miss_queue``
     - 11
     - 1
     - 5
     - -0.646
     - ``stage[50]`` to the enable of entry 4's gate
   * - ``u_fetch_unit.u_issue_queue``
     - 6
     - 0
     - 1
     - -0.471
     - ``stage[47]`` to ``skid_valid``

The worst path spends 10.62 ns in logic and wire, from the lookup stage's
clock pin at 5.047 ns to the event register's D pin at 15.667 ns. Its launch
clock passes 16 levels and the stage's clock gate, and its capture clock
arrives at 4.370 ns, so the capture edge comes 0.677 ns early, of which
clock reconvergence gives back 0.163 ns. The sdfrtp_1 at the end needs
0.626 ns of setup.

The clock tree report (``make report-clock-tree``) on the same layout with
the 90 MHz constraints gave the following lines at ss_100C_1v60:

.. code-block:: text

   clock   clk      registers  15639  insertion min  4.298 mean  4.617 max  4.834  skew  0.536 ns
   levels  clk      sinks  15659  levels 15 to 19, mean 16.70; 2305 tree cells, 779 with a single load;
                    gates at levels 11 to 19
   FAIL  ports   clk      registers   1135  from mean -0.299 to +0.106 ns, limit 0.222, outside 309

A third of the tree's cells drive a single load. They pad the ungated
branches to the depth of the gated ones: the gates sit at levels 11 to 19,
and the largest, the interpolator's hold and history gates with 1,024 and
985 registers, have six levels behind them.

2 Closure by the flow
=====================

The flow and synthesis were then run at 11.111 ns, with the layout settings
of release 1.1 otherwise, on routed trials of ten threads or fewer (runs of
one setting repeat exactly at 4, 6 and 10 threads). No RTL change was
needed. Sign-off's slack check passed at 90 MHz on ``t90_a`` (+0.126 ns),
``t90_b`` (+0.140 ns) and ``t90_c`` (+0.529 ns), and its clocks and
electrical checks on ``t90_a`` and ``t90_b``. The trials are given in the
following table. The latency is the tree builder's own estimate, and the
ECO slack is the flow's estimate after the stepping B ECO on that base.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 6 9 12 11

   * - Trial
     - Change
     - Latency (ns)
     - Levels
     - WNS (ns)
     - Cells (um2)
     - ECO WNS (ns)
   * - ``t90_a``
     - release 1.1's settings at 11.111 ns
     - 3.64 to 3.78
     - 16
     - +0.07
     - 802,975
     - --
   * - ``t90_b``
     - and ``-clone_clock_gates``
     - 3.51 to 3.68
     - 16
     - +0.16
     - 791,701
     - -0.535
   * - ``t90_c``
     - ``t90_a`` on the 80 MHz netlist
     - 3.85 to 3.97
     - 17
     - +0.45
     - 801,733
     - --
   * - ``t90_f``
     - ``t90_c`` with ``-clone_clock_gates``
     - 3.95 to 4.15
     - 18
     - +0.39
     - 813,664
     - --
   * - ``t90_e``
     - ``t90_b`` keeping no placement repair (overflow 0.1)
     - 3.98 to 4.12
     - 18
     - -0.10
     - 813,660
     - --
   * - ``t90_g``
     - ``t90_b`` with 0.8 ns in hand from the replaceable flags
     - 3.81 to 3.94
     - 16
     - -2.38 (ports)
     - 804,908
     - +0.061
   * - ``t90_h``
     - the margin to registers alone
     - 4.28 to 4.42
     - 18
     - +0.11
     - 809,209
     - -0.436
   * - ``t90_i``
     - the margin to registers, SRAMs and clock gates
     - 4.50 to 4.63
     - 21
     - -0.06
     - 801,560
     - -0.038
   * - ``t90_j``
     - ``t90_i`` with a tree that ignores timing (``-no_timing``)
     - 4.67 to 4.89
     - 20
     - +0.07
     - 800,901
     - +0.083
   * - ``t90_l``
     - ``t90_i`` with a hold margin of 0.08 ns
     - 4.50 to 4.63
     - 21
     - -0.06
     - 798,729
     - +0.064

The WNS column is the flow's final report under the flow's constraints, so
the margin trials show the margin's own misses (``t90_g`` timed paths to the
output ports against the bare margin). The 80 MHz netlist left more slack
but no less area, so synthesis reads the grade's period. A change of
constraint moves the tree by up to 1.1 ns of latency and the area by some
10,000 um2 either way, so each setting was judged on its routed result and
the ECO after it.

3 Stepping B at 90 MHz
======================

On the ``t90_b`` base the ECO ended at -0.535 ns by the flow's estimate,
with 295 cells added, 5 short of the bar. The worst path starts at a
replaceable flag, passes the patch's new ``or2_4`` (0.625 ns) and the ranker,
and ends at ``u_read_sequencer.full``:

.. code-block:: text

   3.936  u_fetch_unit.u_lookup_loop.replaceable[12]$_DFF_PP1_/CLK
   5.752  eco_rank_gate_12_1/X (sky130_fd_sc_hd__or2_4)
  14.326  u_fetch_unit.u_read_sequencer.full$_DFF_PP0_/D
          -0.535   slack (VIOLATED)

The base's paths from the replaceable flags had +0.19 ns there, so the
patch costs about 0.72 ns on them. The ECO may only add or resize its own
cells, so the base now closes those paths with 0.8 ns in hand: the flow's
constraints bound the paths from ``replaceable*`` to registers, SRAMs and
clock gates at 11.111 - 0.8 ns, and the ECO removes that bound before it
times the patched paths. A bound on all paths from the flags (``t90_g``)
also bound the paths to output ports, which have no capture latency, and
cost area there. The hold margin went from 0.10 to 0.08 ns, because the
margin's layouts took up to 4,800 um2 of hold buffers and sign-off read hold
at +0.105 to +0.119 ns with 0.10. Layout ``t90_l`` met 800,000 um2 with the
ECO at +0.064 ns and 233 cells added, and is the release 1.2 base. Its
layout in ``build/layout/final/`` is byte-identical to the trial's.

The floorplan check and the scan trace of the first ECO on ``t90_l`` found
scan chain 10 passing through a widened ranker gate:

.. code-block:: text

   SCAN TRACE FAIL: chain 10 passes through
   u_fetch_unit.u_lookup_loop.u_candidate_ranker._1935__eco (sky130_fd_sc_hd__nand2b_4) pin Y

Repair had fed the SCD pin of ``pins[43]`` from the ranker's inverter on
``replaceable[11]``, through its buffers, and the patch widened that
inverter into a gate with the hit, so the chain shifted ``replaceable and
not hit``. Sign-off does not trace chains, and passed that layout. The patch
now moves any SCD pin that is fed through a ranker cell back to the flag
itself, with an inverter of its own where the path inverted, before it
widens the gates. On ``t90_l`` it moved that one pin directly, the ECO added
229 cells, its setup at 90 MHz came to +0.081 ns by the flow's estimate,
and all 16 chains trace.

4 Clock tree
============

The tree was not improved. The clock tree report of each layout at
ss_100C_1v60 with its extracted parasitics gave the following figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.1 (``int8``)
     - Release 1.2 base (``t90_l``)
     - Best trial (``t90_b``)
   * - Insertion delay, mean
     - 4.298 to 4.834, 4.617 ns
     - 4.530 to 5.136, 4.906 ns
     - 3.508 to 4.067, 3.870 ns
   * - Skew at the registers
     - 0.536 ns
     - 0.606 ns
     - 0.559 ns
   * - Levels to a register, mean
     - 15 to 19, 16.70
     - 16 to 21, 18.17
     - 12 to 16, 13.53
   * - Tree cells, with a single load
     - 2,305, 779
     - 2,575, 914
     - 2,810, 874
   * - Clock gates, levels
     - 270, 11 to 19
     - 343, 13 to 21
     - 314, 8 to 14
   * - Port registers outside 0.222 ns
     - 309 (-0.299 to +0.106 ns)
     - 160 (-0.270 to +0.220 ns)
     - --

The copies of the gates sit beside their registers, as planned, but the
trunk is the tree builder's own. It is a binary tree from the die's centre,
whose branches reach the centre of each quadrant before they turn back. The
lookup stage's clock, for example, leaves the centre buffer at x = 1,788 um,
runs west to x = 1,083 um at level 4, and comes back east to the stage's
gate at x = 1,749 um at level 14, through five buffers with a single load.
A wider spacing of the tree's buffers (``-distance_between_buffers 500``)
gave 25 levels and 4.8 to 4.9 ns, and a tree that ignores timing gave 4.7 to
4.9 ns. A tree of our own, with a trunk balanced at the gates' inputs, is
not built. The sign-off clocks check passes (slew 139.8 ps at tt, port
register skew 0.299 ns against 0.5 ns). Clock power at 90 MHz is 13.58 mW.

5 Testbench at 90 MHz
=====================

The first whole 90 MHz run failed the bench's ``test=core_reset`` run, and
with it coverage, mutants and gate-level simulation:

.. code-block:: text

   FAIL  bench        14 of 15 items passed
         fail run/test=core_reset: BENCH FAIL read acknowledged before rst_n
         returned a wrong value, after: [672778000] error: read 00000000,
         expected bc000000

A trace of the register port showed the block returning ``bc000000`` on
``reg_rdata``, and the host sampling it. The bench's register host then ends
the access, and in the same timestep a second caller, which the shorter core
reset had already queued, takes the host over. The first caller resumes
only after that, misses the end of its own access and returns the second
access's word. At 12.5 ns the core reset lasts long enough that no second
caller waits. The bench is locked, so the five items stand on the pending
list with this reason. ``make bench-90`` applies
``tests/cases/bench_host_result_kept.patch`` to a copy, in which each caller
waits for a count of finished accesses and the host clears its result one
reg_clk edge later, and runs all 22 runs of both revisions at 11.111 ns:
all pass. ``make bench-90-bad`` runs the locked bench at 11.111 ns and
requires the failure above.

6 Recorded runs
===============

The whole sign-off runs of layout ``t90_l`` and its ECO were recorded
(``--record``) one at a time, because two side by side ran out of the
machine's 47 GB. The first 80 MHz run beside the 90 MHz one was killed by
the kernel, and so was the unrecorded whole run of ``t90_b`` in its DRC
step. The stepping B GDS of the first ECO run had been merged with a layer
file that named another trial's views, and its LVS found the SRAMs out of
place. The GDS was merged again, LVS passed alone, and the recorded runs
were made on it, the stepping B run after the patch's scan fix of section
3. Stepping B's 90 MHz run ``signoff_eco_90_1`` also gave SIGNOFF PASS with
30 checks: setup +0.244 ns, hold +0.112 ns, 98.19 mW, 216 cells added. The
project's own equivalence check of the ECO (``make equivalence-eco``) gave
no answer within its 3,600 s budget (exit 2). The results are given in the following table, with
release 1.1's recorded runs beside them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, 80 MHz (``signoff_7``)
     - Base, 90 MHz (``signoff_90_1``)
     - Stepping B, 80 MHz (``signoff_eco_4``)
     - Release 1.1 base (``signoff_6``)
   * - Verdict
     - PASS, 29 checks
     - OPEN: bench, coverage, mutants, gatesim
     - PASS, 30 checks
     - PASS, 29 checks
   * - Setup, func, ss_100C_1v60
     - +1.050 ns
     - +0.244 ns
     - +1.049 ns
     - +0.363 ns
   * - Hold, ff_n40C_1v95
     - +0.112 ns
     - +0.112 ns
     - +0.112 ns
     - +0.119 ns
   * - Power, workload
     - 87.12 mW
     - 98.84 mW
     - 86.88 mW
     - 85.71 mW
   * - Clock network power
     - 12.08 mW
     - 13.58 mW
     - --
     - 10.82 mW
   * - Standard-cell area
     - 798,729 um2
     - 798,729 um2
     - 800,811 um2
     - 779,794 um2
   * - Utilization
     - 47.2%
     - 47.2%
     - --
     - 46.9%
   * - Port register skew, clock slew at tt
     - 0.299 ns, 139.8 ps
     - 0.299 ns, 139.8 ps
     - 0.298 ns
     - 0.262 ns, 137.5 ps
   * - IR drop
     - 0.33%
     - 0.37%
     - 0.33%
     - 0.33%
   * - ECO cells
     - --
     - --
     - 216 added, none moved
     - --

The clock network's power at 80 MHz rose from 10.82 to 12.08 mW, with the
tree's own cells from 27,719 to 29,595 um2, since the release 1.2 tree
is deeper (section 4). The power report of the release 1.2 base by origin
gives 11.21 mW to the clock tree and 8.96 mW to the buffers of global
placement's repair (``make power-report``).

7 ECO equivalence in two legs
=============================

On the release 1.2 ECO the direct proof of the routed netlist against the
stepping B RTL, as release 1.1 made it, gave no answer within 3,600 s
(exit 2). It found no partner for 70 copies of clock gates that
the tree builder made beside their registers (``-clone_clock_gates``), and
115 data points behind them stayed undecided. ``make equivalence-eco`` now
proves the same claim in two legs, run on the ECO of section 6
(``equiv_eco_13``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Leg
     - Claim
     - Result
     - Wall time
   * - Stepping B RTL against its synthesized netlist
     - registers matched freely, scan_en held at 0
     - EQUIVALENT (exit 0)
     - 26 s
   * - Synthesized netlist against the routed ECO netlist
     - register by register, each copy of a clock gate taken as a copy of
       its original, scan_en held at 0
     - EQUIVALENT (exit 0)
     - 6 s
   * - Bad input: routed ECO netlist with one hit inverter tied low, leg two
     - as leg two
     - exit 2, 1,377 points that differ
     - 279 s

The bad input does not end with exit 1: the changed enable leaves the
copies of a clock gate without a partner, and the check ends undecided
for want of a partner while it lists the points that differ. The check
passes only on exit 0 of both legs, and fails on any other exit.
Taking a copy of a clock gate as a copy assumes that it powers up as its
original does; a gate's latch is transparent while the clock is low, so
both hold the same enable from the first low phase on.

Three direct proofs of the routed ECO netlist against the RTL with the
copies allowed were also run, on three threads each: with registers
matched freely, the same with the clock gates read as enables, and register
by register. All three were still searching when they were
stopped after 1,500 to 1,560 s, to free the machine for the release run,
so the direct proof stays undecided and the check uses the two legs.
