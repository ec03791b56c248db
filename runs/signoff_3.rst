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
routed layout of the reworked base revision. This layout contains the
lookup loop rework up to its fifth step (Lookup loop rework for stepping B)
and the east region for the interpolator and the motion output. The run
ended SIGNOFF FAIL, with 27 checks passed and two failed, as the following
lines of the report show.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 367 s
         fail nets: 1 nets break an antenna rule: net5593 on met4 at
         u_neighbor_unit.u_above_l1.u_macro/din0[6] (ratio 6182.80, at most 400.00)
   FAIL  mutants      1 of 2 items passed, 665 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL luma_inter (not signed off): 27 passed; failed: mutants, antenna

Setup slack was +0.546 ns (func, ss_100C_1v60), and hold slack was
+0.083 ns at ff_n40C_1v95. DRC, LVS, IR drop, the RTL check and the other
checks passed.

2 Causes and fixes
==================

2.1 Antenna
-----------

The net into the SRAM data pin of the neighbour unit came from a buffer
635 um away over met4. The antenna check of the layout tool does not count
SRAM input pins as gates, although the SRAM views carry a gate area.
Neither its check nor its repair therefore saw the net.

Each SRAM input whose driver is more than 200 um away now gets a buffer
beside the pin before the clock tree (269 buffers). The long wire then ends
on the gate of a standard cell, which the repair sees. A quick run of the
antenna check on the new layout passed.

2.2 Mutants
-----------

Four new survivors sat in the reworked loop:

* bit 2 of the pin count after a release
* two instances of the zero test of an added pin
* one term of the ranker's count of entries ahead

Each is one unrolled instance of a loop over the 32 lines. The testbench
had no case that pinned a line with four jobs, took a line pinned one cycle
earlier, or followed the pointer over each group size. Directed cases in
the cache run now cover these, on all lines. The design was not changed
for them.

2.3 Tie cell padding
--------------------

The placement check of the ECO found a third fault in the next layout. A
repeater from the antenna repair of the routing stage abutted a tie cell,
against the padding that the kit's rule npc.2 needs. The routing stage now
sets the padding of the tie cells too.

3 Not checked
=============

The project's own checks and the hand-off views of this layout were run,
but the layout was replaced before it could be signed off.
