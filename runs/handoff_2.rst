.. ===========================================================================
.. handoff_2.rst : hand-off views of both revisions
.. ===========================================================================

==================================
Hand-off views of both revisions
==================================

1 Run
=====

``make handoff`` wrote the views of the base revision (layout
``layout_route_4``) into ``build/handoff/base/`` and those of stepping B
(the ECO's layout, ``eco_stepping_b_8``) into ``build/handoff/stepping_b/``.
Both sets took 38 min on four threads. Each set holds the GDS, the LEF
abstract and the netlist. For ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
it also holds the SPEF, the Liberty model and a standalone SDC of each
mode. The view check compares each set with its final DEF, now also cell by
cell between the netlist and the DEF's components. It passed on both sets.

2 Results
=========

The slacks of the delivered constraints, read back on each delivered
netlist with its SPEF, are given in the following table.

=============== ====================== ======================
Mode, corner    Base: setup, hold      Stepping B: setup, hold
=============== ====================== ======================
func, ss        +0.294, +0.281 ns      +0.046, +0.282 ns
func, tt        +2.973, +0.140 ns      +2.972, +0.141 ns
func, ff        +3.807, +0.075 ns      +3.806, +0.075 ns
shift, ss       +4.479, +0.281 ns      +4.478, +0.282 ns
shift, ff       +9.877, +0.075 ns      +9.870, +0.075 ns
=============== ====================== ======================

Both agree with their sign-off runs to within a picosecond.

``make handoff-bad`` fails as intended on each of its four bad inputs:

- a fast model written with the slow corner's delays,
- an abstract without a pin,
- a shift SDC that sources the sign-off helper,
- stepping B's views with the base netlist in place of its own.

The cell-by-cell comparison rejects the last of these as follows.

.. code-block:: text

   FAIL the netlist's cells differ from the DEF's components: 539 missing,
   522 extra, for example ['FILLER_207_5049', 'FILLER_207_5057', ...]
