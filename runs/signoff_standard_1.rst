.. ===========================================================================
.. signoff_standard_1.rst : whole sign-off runs of the standard's design
.. ===========================================================================

======================================================
Recorded whole sign-off runs of the standard's design
======================================================

1 Runs
======

The four sign-off configurations ran whole, one after another, on the
mended RTL of commits ``9a5f15d`` to ``1ba7419`` (Standard's sample
rounding and angular prediction, and a reset read). The base configurations
read the routed base layout ``layout_std_1``, made with the release 1.2
flow and floorplan, and the stepping B configurations read the ECO
``eco_stepping_b_10`` on it. Every run took ``--record`` and
``-j 12``, so its record check wrote the figures to ``runs/signoff.csv``
instead of comparing them. The runs are listed in the following table.

==================== ======================= ============= ===========
Run                  Configuration           Duration      Exit status
==================== ======================= ============= ===========
``signoff_8``        base, 80 MHz            36 min 44 s   0
``signoff_90_2``     base, 90 MHz            34 min 25 s   0
``signoff_eco_5``    stepping B, 80 MHz      34 min 3 s    0
``signoff_eco_90_2`` stepping B, 90 MHz      38 min 23 s   0
==================== ======================= ============= ===========

Every run ends SIGNOFF OPEN on the same four checks. The locked testbench's
errors run stops at its own model check at its "all events" step (BENCH FAIL
bench set-up: error model out of step), because it expects ERROR bit 2 after
an angular CU of 128x128, which its model and the interface specification
(section 9.3) leave without an event. The bench check fails that run, and
coverage, mutants and gate-level simulation of the synthesized and routed
netlists fail because they rerun it. Each item stands on the pending list,
and ``make signoff-mended`` and ``make signoff-mended-stepping-b`` stand
in for them on the testbench copy (runs ``signoff_mended_1`` and
``signoff_mended_sb_1``). No other check fails.

2 Base at 80 MHz
================

The check lines of ``signoff_8``, without notes and times, are the
following.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  bench        14 of 15 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  crossings    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  gatesim      20 of 22 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_list_cycles=30 bench_hit_latency_cycles=23 synth_cells=42076 die_area_um2=6.3293e+06 core_area_um2=6.2743e+06 cell_area_um2=6.9846e+05 wire_length_um=4.2867e+06 power_mw=85.773 period_ns=12.5 setup_slack_ns=1.3725 hold_slack_ns=0.083072 timed_endpoints=56107 exceptions=16 excepted_endpoints=2628 max_delays_ns=12.5
   SIGNOFF OPEN luma_inter (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The worst hold figure is the removal of ``u_register_block.request_seen``
from the register port's reset synchronizer at ff_n40C_1v95. The worst
data hold slack is +0.112 ns, and the clocks check gives a port register
skew of 0.230 ns against its limit of 0.5 ns.

3 Base at 90 MHz
================

The check lines of ``signoff_90_2`` are the following.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   OPEN  bench        14 of 15 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   OPEN  gatesim      20 of 22 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_list_cycles=30 bench_hit_latency_cycles=23 synth_cells=42076 die_area_um2=6.3293e+06 core_area_um2=6.2743e+06 cell_area_um2=6.9846e+05 wire_length_um=4.2867e+06 power_mw=96.248 period_ns=11.111 setup_slack_ns=0.37877 hold_slack_ns=0.083072 timed_endpoints=56107 exceptions=16 excepted_endpoints=2628 max_delays_ns=11.111
   SIGNOFF OPEN luma_inter_90 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path runs from the lookup stage to the enable of a read
sequencer clock gate. Hold and the clocks check give the same figures as at
80 MHz.

4 Stepping B at 80 MHz
======================

The check lines of ``signoff_eco_5`` are the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   OPEN  bench        14 of 15 items passed
   PASS  placement    4 of 4 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  gatesim      20 of 22 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   figures: bench_list_cycles=30 bench_hit_latency_cycles=23 synth_cells=42832 die_area_um2=6.3293e+06 core_area_um2=6.2743e+06 cell_area_um2=7.0033e+05 wire_length_um=4.3081e+06 power_mw=85.831 period_ns=12.5 setup_slack_ns=1.3832 hold_slack_ns=0.083072 timed_endpoints=56107 exceptions=16 excepted_endpoints=2628 max_delays_ns=12.5 eco_cells=179
   SIGNOFF OPEN luma_inter_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

The frozen check passes with no change to the ports, clock tree, pins or
outline and no base cell moved. It counts 179 cells added and 57 removed,
the 57 ranker gates that its exceptions allow. The ECO's own log counts 188
cells added after sizing on the routed wires. The worst setup path is the
same input path as the base's, and hold gives the base's figures.

5 Stepping B at 90 MHz
======================

The check lines of ``signoff_eco_90_2`` are the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  bench        14 of 15 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  crossings    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   OPEN  gatesim      20 of 22 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_list_cycles=30 bench_hit_latency_cycles=23 synth_cells=42832 die_area_um2=6.3293e+06 core_area_um2=6.2743e+06 cell_area_um2=7.0033e+05 wire_length_um=4.3081e+06 power_mw=96.247 period_ns=11.111 setup_slack_ns=0.15776 hold_slack_ns=0.083072 timed_endpoints=56107 exceptions=16 excepted_endpoints=2628 max_delays_ns=11.111 eco_cells=179
   SIGNOFF OPEN luma_inter_eco_90 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

The worst setup path, +0.158 ns, runs from a hit register of the lookup
loop (``line_hit[19]``) to the enable of a read sequencer clock gate, one
of the paths that stepping B's patch lengthens. The frozen check gives the
same counts as at 80 MHz.

6 Against release 1.2
=====================

The figures of the four runs against release 1.2's recorded runs
``signoff_7``, ``signoff_90_1``, ``signoff_eco_4`` and
``signoff_eco_90_1`` are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Current
   * - Verdict, base at 80 and 90 MHz
     - PASS (29 checks), OPEN (25 passed)
     - OPEN (25 passed), OPEN (25 passed)
   * - Verdict, stepping B at 80 and 90 MHz
     - PASS (30 checks), PASS (30 checks)
     - OPEN (26 passed), OPEN (26 passed)
   * - Setup, base at 80 and 90 MHz
     - +1.050 ns, +0.244 ns
     - +1.372 ns, +0.379 ns
   * - Setup, stepping B at 80 and 90 MHz
     - +1.049 ns, +0.244 ns
     - +1.383 ns, +0.158 ns
   * - Hold and removal, ff_n40C_1v95
     - +0.112 ns
     - +0.083 ns (data hold +0.112 ns)
   * - Power, base at 80 and 90 MHz
     - 87.116 mW, 98.841 mW
     - 85.773 mW, 96.248 mW
   * - Power, stepping B at 80 and 90 MHz
     - 86.883 mW, 98.190 mW
     - 85.831 mW, 96.247 mW
   * - Standard-cell area, base and stepping B
     - 798,729 um2, 800,811 um2
     - 698,464 um2, 700,330 um2
   * - Cells after synthesis, SRAMs aside, base and stepping B
     - 47,506, 48,092
     - 42,076, 42,832
   * - ECO cells added
     - 216
     - 179
   * - Wire length, base
     - 4.72 m
     - 4.29 m
   * - Clock tree, levels and mean insertion delay at ss_100C_1v60
     - 16 to 21, 4.906 ns
     - 13 to 16, 4.394 ns

The clock tree figures of release 1.2 come from the clock tree report on the
routed layout with extracted parasitics. The current ones come from the
clock tree report (``make report-clock-tree``) on the clock tree
database with parasitics estimated from placement, so their insertion delays
are not directly comparable. Sign-off's clocks check on the routed layout
gives a mean ``clk`` arrival of 4.071 ns at ss_100C_1v60.

7 Not checked
=============

The locked testbench's errors run and the items that rerun it are not
judged by these runs. Their figures come from the testbench copy instead.
Slack through the SRAMs, power and IR drop rest on typical-only SRAM views
and are estimates. Metal density is not checked by the DRC deck. The SRAMs
are black boxes in DRC and LVS. The proof of the final netlist against the
RTL leaves 88 of 40,009 compare points of the interpolator to 20,000 random
cycles, with ``scan_en`` held at 0. Stepping B's own layout checks passed
and the bad view sets failed as they must (``make own-checks-stepping-b
handoff-bad handoff-input-hold-bad``, scan_en slack +15.279 ns).
