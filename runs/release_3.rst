.. ===========================================================================
.. release_3.rst : clean-checkout make signoff run of release 1.1
.. ===========================================================================

=====================================
Release 1.1 clean-checkout run
=====================================

1 Run
=====

``make signoff`` rebuilt both revisions on a fresh clone of commit
``451dc91``, with an empty build folder, an empty ``HOME`` and only the
system paths and the four make variables in the environment. The clone
stood beside the locked limits, so that the lock check compared them. Both
sign-off runs applied the release bars (``SIGNOFF_FLAGS=--release``), under
which an open item fails. The layout, ECO and hand-off steps ran on ten
threads (``LAYOUT_THREADS=10``), as the signed-off layouts were built. The
run (``release_3``) started at 17:48:41 UTC and ended at 19:29:17 UTC after
100 min 36 s, with exit status 0.

Both sign-off runs ended SIGNOFF PASS, the base revision with 30 checks and
stepping B with 31, the lock and the recorded figures of ``signoff_6`` and
``signoff_eco_3`` compared in both. The closing lines are the following.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS luma_inter: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS luma_inter_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures of both runs equal those of the recorded runs: 85.709 mW,
779,794 um2 of standard cells, setup +0.363 ns and hold +0.119 ns for the
base, and 85.464 mW, 163 cells added, setup +0.120 ns and hold +0.119 ns
for stepping B.

2 Own checks
============

Every check of the project's own that ``make signoff`` runs passed, and
each bad input failed as intended. These are the floorplan check, the
lockstep of all 11 testbench runs against the cycle reference and of both
stepping B forms, scan shift through the 16 chains, and reset X on the RTL
and on the final netlist, for the base revision, and the floorplan, scan
shift and netlist reset X checks on stepping B's layout. The ECO's netlist
was proven equal to the stepping B RTL (exit 0), and its bad input failed.
Both view sets were built and checked. Their input hold check under an
ideal input edge passed by +0.190 ns on the base and +0.191 ns on stepping B,
and its bad input failed.

3 Not run
=========

The run does not include ``make power-report``, ``make report-clock-tree``
or ``make model``, whose figures come from the runs named in the power and
area record. Metal density is not checked by the DRC deck.
