.. ===========================================================================
.. signoff_3.rst : whole sign-off run of the reworked base, two misses
.. ===========================================================================

==================================================
Whole sign-off run of the reworked base revision
==================================================

1 Run
=====

The sign-off command ran whole and recorded its figures
(``signoff run signoff/luma_inter.toml --record``, 73 min) on the first
routed layout of the reworked base revision: the lookup loop rework up to
its fifth step (Lookup loop rework for stepping B) and the east region for
the interpolator and the motion output. It ended SIGNOFF FAIL, with 27
checks passed and two failed.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 367 s
         fail nets: 1 nets break an antenna rule: net5593 on met4 at
         u_neighbor_unit.u_above_l1.u_macro/din0[6] (ratio 6182.80, at most 400.00)
   FAIL  mutants      1 of 2 items passed, 665 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL luma_inter (not signed off): 27 passed; failed: mutants, antenna

Setup was +0.546 ns (func, ss_100C_1v60) and hold +0.083 ns at
ff_n40C_1v95. DRC, LVS, IR drop, the RTL check and the rest passed.

2 Causes and fixes
==================

Antenna. The net into the neighbour unit's SRAM data pin came from a buffer
635 um away over met4. The layout tool's antenna check does not count SRAM
input pins as gates, so neither its check nor its repair saw the net,
although the SRAM views carry a gate area. Every SRAM input whose driver is
more than 200 um away now gets a buffer beside the pin before the clock
tree (269 buffers), so that the long wire ends on a standard cell's gate,
which the repair sees. A quick run of the antenna check on the new layout
passed.

Mutants. Four new survivors sat in the reworked loop: bit 2 of the pin
count after a release, two instances of the zero test of an added pin, and
one term of the ranker's count of entries ahead. Each is one unrolled
instance of a loop over the 32 lines, and the bench had no case that pinned
a line with four jobs, took a line pinned one cycle earlier, or followed
the pointer over every group size. Directed cases in the cache run now do,
on every line. The design was not changed for them.

The ECO's placement check found a third fault in the next layout: a
repeater of the routing stage's antenna repair abutted a tie cell, against
the padding that the kit's npc.2 rule needs. The routing stage now sets the
tie cells' padding too.

3 Not checked
=============

The project's own checks and the hand-off views of this layout were run,
but the layout was replaced before it could be signed off.
