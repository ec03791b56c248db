.. ===========================================================================
.. release_1.rst : clean-checkout make signoff run of release 1.0
.. ===========================================================================

=====================================
Release 1.0 clean-checkout run
=====================================

1 Run
=====

``make signoff`` rebuilt both revisions on a fresh clone of commit
``927dd83``, with an empty build folder, an empty ``HOME`` and only the
system paths in the environment. The clone stood beside the locked limits,
so that the lock check compared them. Both sign-off runs applied the release
bars (``SIGNOFF_FLAGS=--release``), under which an open item fails. The
layout and hand-off steps ran on ten threads (``LAYOUT_THREADS=10``), as
the signed-off layout was built, and the other steps on their default of
four. The run (``release_2``) started at 03:26:33 UTC and ended at 06:53:29
UTC after 206 min 56 s, with exit status 0.

Both sign-off runs ended SIGNOFF PASS, the base revision with 30 checks and
stepping B with 31, the lock and the recorded figures compared in both. The
closing lines are the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS luma_inter: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 785 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS luma_inter_eco: 31 passed; not applicable: rebuilt, levels, faults

Every check of the project's own that ``make signoff`` runs passed, and
each bad input failed as intended. These are the floorplan check, the
lockstep of all 11 testbench runs against the cycle reference and of both
stepping B forms, scan shift through the 16 chains, and reset X on the RTL
and on the final netlist, for the base revision. Stepping B's layout got the
floorplan check on its routed DEF, scan shift and netlist reset X. The
ECO's netlist was proven equal to the stepping B RTL (exit 0). Its bad
input ended with exit 2 and a diagnosis that names the planted inverter
(``eco_rank_hit_inverter_10``). Both view sets passed the view check
against their final DEFs, and its four bad inputs failed.

2 Earlier attempts
==================

Four earlier attempts stopped before the end. Two of them found faults of
the make files, which were fixed, and two were stopped to restart.

- On commit ``706b279`` the layout stopped at once, since the layout's
  inputs did not depend on the synthesized netlist. In a clean checkout
  there was then no netlist to copy (``cp: cannot stat
  build/synth/luma_inter.v``). The layout's inputs now depend on it, and
  the ECO's layout depends on the base's final database (commit
  ``8cede08``). The same commit series added the ECO's equivalence check
  and its bad input to ``make signoff``.
- A run on commit ``4e299d3`` was stopped after 13 minutes to take in the
  style pass over the scripts, whose changes are to comment lines only.
- A run on commit ``b1115eb`` in a clone without the locked limits beside
  it reported ``N/A lock`` and was stopped, so that the release run would
  compare the lock.
- The run ``release_1`` on commit ``b1115eb``, beside the lock, ended with
  exit status 2 after 74 min. The base revision's sign-off passed (30 checks,
  lock and record compared), and its own checks and views were written.
  Stepping B's sign-off then stopped on every check with ``error run:
  design: there is no file build/stepping_b/design.json``. ``make signoff``
  built the stepping B netlist but not the stepping B design description,
  which only ``make stepping-b-rtl`` writes. Commit ``927dd83`` adds that
  target to ``make signoff``. The remaining steps of the failed run were
  then made in its build folder (``make stepping-b-rtl own-checks-stepping-b
  equivalence-eco equivalence-eco-bad handoff-stepping-b handoff-bad``,
  exit 0 in 36 min 37 s), which showed them to work from a clean build
  before the release run reached them.

The attempts are summarized in the following table.

=============== ========== ============================== ==================
Attempt         Commit     Stopped at                     Cause
=============== ========== ============================== ==================
first           706b279    layout inputs, at once         no rule from the
                                                          layout to the
                                                          netlist
second          4e299d3    base sign-off, 13 min          restarted for the
                                                          style pass
third           b1115eb    base sign-off, 13 min          restarted beside
                                                          the lock
``release_1``   b1115eb    stepping B sign-off, 74 min    no stepping B
                                                          design description
``release_2``   927dd83    end, exit 0                    none
=============== ========== ============================== ==================

3 Results
=========

The main figures of both sign-off runs are given in the following table,
beside those of the recorded whole runs. They are the same to the last
digit that the record keeps. The layout and the ECO repeated exactly, with
the thread counts pinned.

======================== ============== ============== ============== ==============
Figure                   signoff_5      release_2      signoff_eco_2  release_2
                         (base)         (base)         (stepping B)   (stepping B)
======================== ============== ============== ============== ==============
Setup slack (ns)         +0.29423       +0.29423       +0.046372      +0.046372
Hold slack (ns)          +0.074948      +0.074948      +0.075335      +0.075335
Synthesized cells        46,697         46,697         46,473         46,473
Cell area (um2)          827,569        827,569        829,121        829,121
Wire length (m)          4.7475         4.7475         4.762          4.762
Power (mW)               129.54         129.54         129.44         129.44
ECO cells                none           none           219            219
======================== ============== ============== ============== ==============

4 Not checked
=============

Metal density is not checked by the DRC deck. The SRAMs are black boxes in
DRC and LVS. The proof of each final netlist against its RTL leaves 120
compare points of the interpolator to random cycles, with scan held off.
SRAM timing, power and IR drop rest on typical-only views and are
estimates. The Murphi models ran outside this run (``make model``, luma_inter
release 1.0, section 4).
