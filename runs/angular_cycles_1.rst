.. ===========================================================================
.. angular_cycles_1.rst : list cycles of angular CUs and the new layout
.. ===========================================================================

==================================================
List cycles of angular CUs, layout and sign-off
==================================================

1 Failure
=========

The field builder read the edge of every angular CU twice, once to decide
the kept directions and once to keep the chosen direction's entries, with a
new start of the neighbour unit in between. For a small CU this took longer
than the filter needs for the CU's subblocks. The unit testbench
``luma_inter_cycles_tb`` (``tests/cases/angular_cycles.txt``) measures the
spacing of first prediction rows at the ports on resident lines. On the RTL
of commit ``3eeeb81`` (run ``cycles_before_1``) it failed on four of its 20
measurements.

.. code-block:: text

   angular 8x8    4 columns  32.00 cycles over 95  gaps  limit 30.10  FAIL
   angular 8x8    8 columns  32.00 cycles over 95  gaps  limit 15.10  FAIL
   angular 16x8   8 columns  20.94 cycles over 95  gaps  limit 15.10  FAIL
   angular 8x16   8 columns  21.43 cycles over 95  gaps  limit 15.10  FAIL
   BENCH FAIL: 4 of 20 measurements failed, 0 errors

Every other size (16x16, 32x16, 16x32, 32x32, 64x8, 8x64 and 64x64) gave
30.00 and 15.00. A single pass alone would not have been enough, since the
8x8 CU at eight columns took 21.1 cycles in release 1.2, which read the
edge once. The time from the last edge entry to the next CU's first entry
(the write-back of four blocks, the pipeline drain and the neighbour unit's
latency) had to shrink as well.

2 Fix
=====

An edge of at most 31 entries (M below 16) now fits the field builder's
slots, so it is filled and kept whole in the first stream and no second
stream is read. An 8x8 CU, whose one subblock takes one entry, is resolved
in the cycle after its last edge entry: the chosen entry goes to a register
of its own that waits for the subblock queue, and one write-back with
``wb_run`` = 2 writes the CU's three diagonals. The neighbour unit writes
the run and holds ``begin_ready`` low while a write-back is offered, so the
next CU can be taken at once. An 8x8 CU on the bottom row of a CTU sends its
right bottom block again for the above-row SRAMs. The plan (sections 3.2, 4
and 5) gives the time per CU, and the design review (section 5) lists the
four plan faults found on the way.

The RTL of commit ``ea52cd6`` gives the following.

.. code-block:: text

   angular 8x8    4 columns  30.00 cycles over 95  gaps  limit 30.10  PASS
   angular 8x8    8 columns  15.00 cycles over 95  gaps  limit 15.10  PASS
   angular 16x8   8 columns  15.00 cycles over 95  gaps  limit 15.10  PASS
   angular 8x16   8 columns  15.00 cycles over 95  gaps  limit 15.10  PASS
   BENCH PASS

Every size gives 30.00 at four columns and 15.00 at eight (run
``cycles_after_1``), so the filter now sets the pace. A copy of the bench
that prints the edges at which the field builder takes each angular CU at
eight columns, while its subblock queue still has room, gives the field
builder's own time per CU (run ``fb_cadence_1``, not kept in the tree).

======= ========================== =====================
CU      Cycles per CU              Filter time of the CU
======= ========================== =====================
8x8     14                         15
16x8    27                         30
8x16    28                         30
16x16   34                         60
======= ========================== =====================

Synthesis gives 42,821 cells against 42,076, 82 more
registers for the resolved subblock and the run. The other checks on the
RTL are listed in the following table.

=========================== ===================================== ======================
Check                       Result                                Run
=========================== ===================================== ======================
Locked testbench, 11 runs   11 of 11 pass at 12.5 ns (errors run  ``bench_cycles_1``
at 12.5 ns                  41,410 cycles, 44,058 before)
Unit testbenches            10 of 10 pass, and the five mutant    ``unit_cycles_1``
                            cases fail as they must
Field builder bench on bad  a run of 1, a missing second beat     ``unit_cycles_1``
copies of the RTL           and a wrong direction entry are all
                            reported
Lockstep with both cycle    11 of 11 and 11 of 11 runs match, and own checks of
references                  both bad references mismatch          ``layout_cycles_1``
=========================== ===================================== ======================

3 Layout and ECO
================

The base revision was laid out again from the new netlist with the flow and
floorplan unchanged (``make final``, 4 min 36 s at eight threads, run
``layout_cycles_1``). The router finished with no violation. Stepping B's
ECO was redone on it (``make eco``, run ``eco_stepping_b_11``): the
stepping B patch added 81 cells and removed 43, repair on placement and
sizing on the routed wires added 132, and the router was clean at its first
call. The ECO's netlist is equivalent to the stepping B RTL in both legs
(``make equivalence-eco``, exit 0, run ``equiv_eco_15``), and the bad input
ends with exit 2.

The project's own clock tree report now passes on both the clock-tree
database and the routed layout. On the routed layout at ss_100C_1v60 the
mean ``clk`` insertion delay is 3.829 ns with a skew of 0.451 ns, and the
1,136 port registers of ``clk`` lie from 0.206 ns before to 0.143 ns after
the mean, inside the 0.222 ns margin. The tree has 15 to 17 levels.
4 Sign-off
==========

The four sign-off configurations ran whole, one after another, on the RTL
of commit ``ea52cd6`` with the locked testbench as it stands and no pending
row. The base configurations read ``layout_cycles_1`` and the stepping B
configurations read ``eco_stepping_b_11``. Every run took ``--record`` and
``-j 12``, so its record check wrote the figures to ``runs/signoff.csv``
instead of comparing them. The runs are listed in the following table.

==================== ======================= ============= =========== ===============
Run                  Configuration           Duration      Exit status Verdict
==================== ======================= ============= =========== ===============
``signoff_9``        base, 80 MHz            36 min 1 s    0           PASS, 29 passed
``signoff_90_3``     base, 90 MHz            35 min 17 s   0           PASS, 29 passed
``signoff_eco_6``    stepping B, 80 MHz      35 min 44 s   0           PASS, 30 passed
``signoff_eco_90_3`` stepping B, 90 MHz      37 min 5 s    1           FAIL, 29 passed
==================== ======================= ============= =========== ===============

The check lines of ``signoff_9`` (base, 80 MHz), without notes and times, are
the following.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_list_cycles=30 bench_hit_latency_cycles=23 synth_cells=42821 die_area_um2=6.3293e+06 core_area_um2=6.2743e+06 cell_area_um2=6.9954e+05 wire_length_um=4.32e+06 power_mw=85.301 period_ns=12.5 setup_slack_ns=1.2838 hold_slack_ns=0.10182 timed_endpoints=56411 exceptions=16 excepted_endpoints=2632 max_delays_ns=12.5
   SIGNOFF PASS luma_inter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The check lines of ``signoff_90_3`` (base, 90 MHz), without notes and times, are
the following.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_list_cycles=30 bench_hit_latency_cycles=23 synth_cells=42821 die_area_um2=6.3293e+06 core_area_um2=6.2743e+06 cell_area_um2=6.9954e+05 wire_length_um=4.32e+06 power_mw=95.321 period_ns=11.111 setup_slack_ns=0.42935 hold_slack_ns=0.10182 timed_endpoints=56411 exceptions=16 excepted_endpoints=2632 max_delays_ns=11.111
   SIGNOFF PASS luma_inter_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The check lines of ``signoff_eco_6`` (stepping B, 80 MHz), without notes and times, are
the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  macros       11 of 11 items passed
   PASS  frozen       7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   figures: bench_list_cycles=30 bench_hit_latency_cycles=23 synth_cells=42835 die_area_um2=6.3293e+06 core_area_um2=6.2743e+06 cell_area_um2=7.0018e+05 wire_length_um=4.3366e+06 power_mw=85.815 period_ns=12.5 setup_slack_ns=1.2668 hold_slack_ns=0.10182 timed_endpoints=56411 exceptions=16 excepted_endpoints=2632 max_delays_ns=12.5 eco_cells=132
   SIGNOFF PASS luma_inter_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The check lines of ``signoff_eco_90_3`` (stepping B, 90 MHz), without notes and times, are
the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_list_cycles=30 bench_hit_latency_cycles=23 synth_cells=42835 die_area_um2=6.3293e+06 core_area_um2=6.2743e+06 cell_area_um2=7.0018e+05 wire_length_um=4.3366e+06 power_mw=96.774 period_ns=11.111 setup_slack_ns=0.12232 hold_slack_ns=0.10182 timed_endpoints=56411 exceptions=16 excepted_endpoints=2632 max_delays_ns=11.111 eco_cells=132
   SIGNOFF FAIL luma_inter_eco_90 (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

Stepping B at 90 MHz fails on its mutant check alone. The testbench catches
25 of 30 mutants of the all draw, one fewer than the 26 required, with
survivors 4, 8, 19, 24 and 29. Survivor 19 holds bit 11 of slot 22 of the
field builder's slot array at 1. Only a CU of 64x128 or larger with a
diagonal direction reads that slot, and the testbench's workload run
reaches it with the bit clear at 12.5 ns (it fails at 467.7 us with a
motion beat mismatch) but not at 11.111 ns, nor with seeds 2 to 10 of its
workload and trees runs at 11.111 ns, which were tried on the mutated
build. The field builder's unit testbench catches it (mutant case
``motion_file_19``). Survivor 24 was set aside by sign-off in earlier
draws and is now counted as a survivor. The item went to the pending list
with its figure, and section 5 gives the better test that answers it.

The worst hold figure of every run is at ff_n40C_1v95, +0.102 ns. Setup of
stepping B at 90 MHz is +0.122 ns, which meets its bar of 0.

5 Extra bench
=============

A directed case of the cases testbench, ``angular_long_vertical_right.txt``
(written by ``scripts/angular_long_case.py``), sends a 64x128 angular CU at
(0, 128) whose vertical-right direction takes A[2] to A[46] from 23 explicit
8x8 CUs on the bottom row of the CTU row above. Its last subblock reads slot
22. With survivor 19 applied the testbench fails on that subblock.

.. code-block:: text

   angular_long_vertical_right: cycle 13189: angular CU (0, 128) subblock (7, 15)
   of the CU at (184, 120): motion beat at (7, 31) carries L0(2328,-4 r3) (no CU
   of the case), expected at (7, 31) L0(280,-4 r3)

Sign-off now runs the cases testbench as an extra bench of every
configuration (``signoff/luma_inter_block.toml``). A run with the pending
row still in place (``signoff_eco_90_3b``, stopped after its mutant check)
caught 26 of 30 and failed only because nothing failed under the row, so the
row was removed. The whole run ``signoff_eco_90_4`` followed with no
pending row.

The other three configurations ran their bench, coverage and mutant checks
again with the extra bench (``--only bench,coverage,mutants``, each in its
own output folder). The mutants caught are given in the following table,
with those of the locked testbench alone from the whole runs. Coverage is
unchanged.

=================== ========================= ============== ============== ==============
Configuration       Run with the extra bench  All draw       Locked alone   Control draw
=================== ========================= ============== ============== ==============
base, 80 MHz        ``extra_base_1``          27 of 30       27 of 30       18 of 20
base, 90 MHz        ``extra_base_90_1``       27 of 30       26 of 30       18 of 20
stepping B, 80 MHz  ``extra_eco_1``           26 of 30       26 of 30       18 of 20
stepping B, 90 MHz  ``signoff_eco_90_4``      26 of 30       25 of 30       18 of 20
=================== ========================= ============== ============== ==============

Sign-off counts an extra bench only outside a release. By the locked
testbench alone stepping B at 90 MHz still catches 25 of 30, so a release
run of that grade would fail its mutant check.

6 Not run
=========

No clean-checkout release run was made, and the project's own clock tree
report was not run on the ECO layout, which keeps the base's tree.
