.. ===========================================================================
.. release_4.rst : clean-checkout make signoff run of release 1.2
.. ===========================================================================

=====================================
Release 1.2 clean-checkout run
=====================================

1 Run
=====

``make signoff`` rebuilt both revisions at both speed grades on a fresh
clone of commit ``78cb524``, with an empty build folder, an empty ``HOME``
and only the system paths, the kit and flow paths and the make variables
``SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_90= LAYOUT_THREADS=10`` in the
environment. The clone stood beside the locked limits, so that the lock
check compared them. The two 80 MHz runs applied the release bars
(``--release``), under which an open item fails. The two 90 MHz runs ran
without them, since the base's 90 MHz run fails the locked testbench's
item, which stands on the pending list; without the bars a run whose every
failed item is on that list ends SIGNOFF OPEN. The whole runs
went one at a time. The run (``release_4``) started at 06:14:33 UTC and
ended at 09:26:41 UTC after 192 min 8 s, with exit status 0.

The closing lines of the four sign-off runs are the following.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS luma_inter: 30 passed; not applicable: frozen, rebuilt, levels, faults

   OPEN  bench        14 of 15 items passed, 143 s
   OPEN  coverage     1 of 2 items passed, 151 s
   OPEN  mutants      0 of 1 items passed, 187 s
   OPEN  gatesim      20 of 22 items passed, 293 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN luma_inter_90 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS luma_inter_eco: 31 passed; not applicable: rebuilt, levels, faults

   SIGNOFF PASS luma_inter_eco_90: 31 passed; not applicable: rebuilt, levels, faults

Every ``record`` item compared the run's figures with those of the recorded
runs ``signoff_7``, ``signoff_90_1`` and ``signoff_eco_4``, and passed. The
figures of all four runs equal the recorded ones:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Base, 80 MHz
     - Base, 90 MHz
     - Stepping B, 80 MHz
     - Stepping B, 90 MHz
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, ss_100C_1v60 (func)
     - +1.050 ns
     - +0.244 ns
     - +1.049 ns
     - +0.244 ns
   * - Hold, ff_n40C_1v95
     - +0.112 ns
     - +0.112 ns
     - +0.112 ns
     - +0.112 ns
   * - Power, bench workload
     - 87.116 mW
     - 98.841 mW
     - 86.883 mW
     - 98.190 mW
   * - Standard-cell area
     - 798,729 um2
     - 798,729 um2
     - 800,811 um2
     - 800,811 um2
   * - Cells after synthesis
     - 47,506
     - 47,506
     - 48,092
     - 48,092
   * - ECO cells added
     - --
     - --
     - 216
     - 216
   * - List cycles, hit latency
     - 30, 23
     - 30, 23
     - 30, 23
     - 30, 23

The 90 MHz base run fails only the locked testbench's ``test=core_reset``
run and the items that rerun it (coverage, mutants, gate-level simulation of
the synthesized and the routed netlist), each on the pending list with its
reason: the bench's register host loses a result at 11.111 ns. The run
prints the areas to five significant digits (7.9873e+05 and 8.0081e+05),
which agree with the recorded 798,729 and 800,811 um2.

2 Own checks
============

Every check of the project's own that ``make signoff`` runs passed, and
each bad input failed as intended. For the base revision: the floorplan
check (20 items), the lockstep of all 11 testbench runs against the cycle
reference ``a443050`` and of both stepping B forms, scan shift through the
16 chains, reset X on the RTL and on the final netlist, scan_en's arrival at
15,697 scan flops and 340 clock gate SCE pins (worst slack +13.236 ns,
latest arrival 39.155 ns), and all 22 bench runs of both revisions at
11.111 ns on the copy of the bench with the host mended, while the locked
bench failed its ``core_reset`` run at 11.111 ns as expected. For stepping
B's layout: the floorplan, scan shift, netlist reset X and scan_en checks
(+13.236 ns, 39.157 ns).

The ECO's netlist was proven equal to the stepping B RTL in both legs
(exit 0 and exit 0), and the bad input of leg two failed (exit 2). All four
view sets were built and checked (base and stepping B, 80 and 90 MHz), and
the four bad view sets failed. Their input hold check under an ideal input
edge at ff_n40C_1v95 passed by +0.199 ns in both modes on every set.

3 Not run
=========

The run does not include ``make power-report``, ``make report-clock-tree``,
``make report-setup-units`` or ``make model``, whose figures come from the
runs named in the speed grade's run record. ``make ci``'s unit testbenches
and their mutants are not part of ``make signoff``; CI runs them. Metal
density is not checked by the DRC deck.
