.. ===========================================================================
.. angular_cycles_2.rst : 128x128 angular CUs, probe stream and sign-off
.. ===========================================================================

==================================================
List cycles of 128x128 angular CUs and sign-off
==================================================

1 Failure
=========

At eight filter columns, back-to-back angular CUs of 128x128 on a resident
line left the filter waiting at each change of CU. The field builder read
the whole edge of 129 entries twice, once to decide the kept directions and
once to keep the chosen direction's entries, so no subblock entered the
queue for 366 cycles from the last subblock of one CU to the first of the
next. The subblock queue and the fetch path hold about 21 subblocks. The
case of ``tests/cases/angular_cycles_large.txt`` (five 128x128 CUs below two
explicit 64x128 CUs, run by ``luma_inter_cycles_tb`` with ``+case=``) fails
on the RTL of commit ``4218a6c`` (run ``cycles_large_before_1``).

.. code-block:: text

   angular 128x128 4 columns  30.00 cycles over 1279 gaps  largest 30  before (1, 16)  limit 30.01  PASS
   angular 128x128 8 columns  15.14 cycles over 1279 gaps  largest 59  before (0, 32)  limit 15.01  FAIL
   BENCH FAIL: 1 of 2 measurements failed, 0 errors

The 59-cycle spacing is 44 cycles over the 15 of a list, so the filtering
held at a change of CU is 366 - 44 = 322 cycles.

2 Fix
=====

The direction depends on nine probe entries alone. The first stream of a
two-pass CU now brings only those, each with its index on the whole edge
(new ``begin_probe``, indices from ``luma_inter_pkg::edge_probe_index``).
The second stream is unchanged (plan, sections 4 and 5; design review,
section 6). A copy of the cycles testbench with a probe at the field builder
(run ``fb_stretch_1``, not kept) gives the following on commit ``d9f3be5``.

=================================== ============ ===========
Figure                              Before       After
=================================== ============ ===========
Direction chosen, from the CU       e + 167      e + 47
First subblock in the queue         --           e + 183
Stretch without emission            366 cycles   245 cycles
Cycles per subblock at eight        15.14        15.00
Cycles per subblock at four         30.00        30.00
=================================== ============ ===========

Inside a CTU a two-pass CU now has its first subblock in the queue 2M + 21
cycles after its transfer (53 for 32x32, 57 for 64x8, 85 for 64x64). The ten
sizes of ``angular_cycles.txt`` stay at 30.00 and 15.00 (run
``cycles_after_2``). Synthesis gives 43,586 cells against 42,831, with 19
more registers (run ``synth_probe_1``).

=========================== ===================================== ======================
Check                       Result                                Run
=========================== ===================================== ======================
Locked testbench            11 of 11 pass at 12.5 ns              ``bench_probe_1``
Field builder unit bench    passes; fails on copies that hold     ``fb_probe_1``
                            ``begin_probe`` low, raise it on the
                            second begin, or move one probe index
Lockstep with both cycle    11 of 11 and 11 of 11 runs match, and ``lockstep_probe_1``
references                  both bad references mismatch
=========================== ===================================== ======================

3 Layout and ECO
================

The base revision was laid out again from the new netlist with the flow and
floorplan unchanged (``make final``, 4 min 27 s at four threads, run
``layout_probe_1``), and the router finished with no violation. Stepping
B's ECO was redone on it (``make eco``, 1 min 23 s, run
``eco_stepping_b_12``). The patch added 87 cells and removed 40, and repair
and sizing left 131 added, with the router clean at its first call. The
ECO's netlist is equivalent to the stepping B RTL in both legs (exit 0, run
``equiv_eco_16``), and the bad input ends with exit 2.

The project's own clock tree report passes on the clock tree database and on
the routed layout. On the routed layout at ss_100C_1v60 the mean ``clk``
insertion delay is 3.976 ns, the 1,134 port registers lie from 0.175 ns
before to 0.123 ns after the mean (margin 0.222 ns), and the tree has 14 to
18 levels (run ``clock_probe_1``). Own checks of both revisions pass, and
the hand-off views of both revisions at both grades pass with an input hold
of +0.165 ns under an ideal edge at ff (run ``handoff_probe_1``).

4 Sign-off
==========

The four configurations ran whole, one after another, with ``--record`` and
``-j 11`` on the RTL of commit ``d9f3be5``, and the ECO's frozen list of
``22d86b1``. The runs are listed in the following table.

==================== ======================= ============= =========== ===============
Run                  Configuration           Duration      Exit status Verdict
==================== ======================= ============= =========== ===============
``signoff_10``       base, 80 MHz            34 min 20 s   0           PASS, 29 passed
``signoff_90_4``     base, 90 MHz            38 min 23 s   0           PASS, 29 passed
``signoff_eco_7``    stepping B, 80 MHz      36 min 18 s   1           FAIL, 29 passed
``signoff_eco_90_5`` stepping B, 90 MHz      32 min 7 s    1           FAIL, 28 passed
==================== ======================= ============= =========== ===============

Their figures are given in the following table.

=========================== ============ ============ ============ ============
Figure                      signoff_10   signoff_90_4 signoff_eco_7 eco_90_5
=========================== ============ ============ ============ ============
Setup, ss_100C_1v60 (ns)    +1.422       +0.100       +1.027       -0.362
Hold (ns)                   +0.090       +0.090       +0.090       +0.090
Power (mW)                  87.11        96.34        85.68        97.28
Cell area (um2)             705,972      705,972      706,880      706,880
IR drop                     0.33%        0.37%        0.33%        0.37%
Mutants, all / control      27 / 19      27 / 19      26 / 19      26 / 19
Coverage, lines / branches  100 / 99.79  100 / 99.79  99.63 / 98.93 99.63 / 98.93
ECO cells                   --           --           126          126
=========================== ============ ============ ============ ============

Stepping B fails at both grades. Seven inputs (``A_N``) of the ECO's gates
in the candidate ranker see 0.880 ns of slew at ss_100C_1v60 against the
0.75 ns limit, in both modes.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 7 pins over; worst u_fetch_unit.u_lookup_loop.u_candidate_ranker._1731__eco/A_N 0.8802 ns (at most 0.75)
   FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.36186 ns (at least 0), u_fetch_unit.u_lookup_loop.line_hit[7]$_DFFE_PP0P_/Q to u_fetch_unit.u_lookup_loop.event_replay[1]$_DFF_PP0_/D; 31 of 27335 endpoints miss

At 90 MHz the slow edges cost the hit-register paths 0.362 ns. The ECO's
repair step leaves the base nets that now drive the added ranker gates
unbuffered. These items stand in ``signoff/pending``. Mending the repair
step, redoing the ECO and running stepping B's sign-off again were not done.
At 90 MHz the mutant check of stepping B passes with the cases testbench as
an extra bench (26 of 30) and catches 25 of 30 with the locked testbench
alone.

5 What was not run
==================

No release run was made. The whole CI ran once on a clean clone of commit
``8148938`` with an empty HOME and passed in 30 min 30 s (run
``ci_trial_probe_1``). Stepping B's repair step was not mended. A trial
that ran ``repair_design`` before the setup repair on the routed wires added
no cell (still 131 after sizing), so it was not kept and no sign-off run was
made on it.
