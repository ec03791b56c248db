.. ===========================================================================
.. eco_stepping_b_3.rst : repair of the stepping B patch's new cells
.. ===========================================================================

===========================================
Repair of the stepping B patch's new cells
===========================================

1 Cause
=======

The stepping B patch (``eco_stepping_b_2``) was laid out with its cells at
the sizes of an area synthesis. Its wide nets were driven by small cells (a
nor4_1 with 12 loads took 6.5 ns), and the base nets that the patch reads
gained loads without a stronger driver. Setup at sign-off was -21.7 ns
(func, ss_100C_1v60), with 1,039 slew and 67 capacitance pins over their
limits. The worst path runs from the replacement pointer through the ranker
to a candidate slot. From there it passes the hit multiplexer and the
select block to the candidate terms of lookup 3 and on to the replaceable
flags.

2 Change
========

``flow/eco_stepping_b.tcl`` now repairs the new cells after their first
legalization and before routing. All base cells, and all nets without a new
cell on them, are set dont_touch, so that only new cells change. The new
cells are sized and their pins swapped, with no cell added. The nets with
the worst slew or load are then buffered one at a time while the limit of
300 added cells leaves room for two more buffers, and the new cells are
sized again. The dont_touch flags are cleared, the new cells and buffers
are legalized a second time with all base cells LOCKED, and routing follows
as before. The layout step stops with an error if more than 300 cells are
added. The netlist patch and the select block are unchanged.

3 Repair on the placed netlist
==============================

Each repair was first judged on the placed netlist, with parasitics
estimated from placement (slow corner, propagated clock). Two of the
repairs break the limits and were run only to bound what repair can reach.
The results are given in the following table, with those two in the last
rows.

========================================= ======= ========= ======= =====
Repair                                    Added   WNS (ns)  Slew    Cap
========================================= ======= ========= ======= =====
None (as ``eco_stepping_b_2``)            292     -16.31    635     42
New cells sized                           292     -10.48    401     9
New cells sized, 8 buffers (kept)         300     -10.06    336     3
New cells sized, every new net buffered   375     -8.68     17      0
Also 207 base drivers resized             292     -8.92     79      2
========================================= ======= ========= ======= =====

Repair of the new cells alone gains about 6 ns on the placed netlist and
stops near -10 ns. Once the path is bound by the late inputs and the base
logic behind the patch, timing repair finds no further size that helps.

4 Candidate hit bits from base nets
===================================

The base netlist was searched for the candidate hit terms of the replay
logic (candidate i hit by lookup L) by their values on the 4,096 states of
the patch script's model. Only 3 of the 16 terms exist as nets (candidate
0 by lookups 1 and 3, candidate 1 by lookup 1). Synthesis merged the others
with the taken flags of the replay logic, and 7 of the 12 merged terms that
are not always 0 were found. A merged term cannot stand in for a hit term.
With n misses, a lookup takes candidate n or later when an earlier
candidate is hit, and the taken flag of that candidate is 0. The patch
therefore keeps its hit multiplexers.

The base terms would also not be early enough. With global route
parasitics on the base database, the three hit terms arrive at 11.7 to
11.8 ns and the candidate slot bits at 11.9 to 12.7 ns (clock source edge
at 0, about 3.9 ns of clock latency). The required time at the loop's
registers is about 15.3 ns. The base logic behind the lookup terms takes
3.4 ns to the line pins and 4.7 ns to the replaceable flags. The lookup
terms would therefore have to be ready at 10.6 to 11.9 ns, before or as the
hit terms arrive. No cut that puts the survivor select in front of that
logic can meet setup, whatever its cells.

5 Layout
========

``make eco`` ran with four threads (``eco_stepping_b_7``). The repair
placed 300 cells, and the layout reached the router, which did not
converge. The first call left 144 violations. The later calls, each going
on from the wires of the last, swung between 48 and 4,679. The antenna
repair found 656, 63 and 53 violations in its three rounds. The run was
stopped after 53 minutes and twelve router calls, in the third antenna
round. No database or final view was written, and no sign-off check was run
on it. The figures are compared with those of ``eco_stepping_b_4`` in the
following table.

=================================== ================ =====================
Figure                              Before           After
=================================== ================ =====================
Cells added                         292              300 (8 buffers)
Cells moved                         0                0
Base cells resized                  0                0
Setup slack, placed (ss)            -16.31 ns        -10.06 ns
Setup slack, global routes (ss)     -22.24 ns        -13.32 ns
Hold slack, global routes           +0.101 ns        +0.101 ns
Nets rerouted                       3,345            3,536
Routing violations                  0, call 4        48 best (call 8),
                                                     3,658 after call 12
Sign-off setup (func, ss)           -21.738 ns       not run
Sign-off slew, capacitance pins     1,039, 67        not run
Run time of ``make eco``            33 min 34 s      stopped at 53 min
=================================== ================ =====================

The global-route estimate of ``eco_stepping_b_4`` was within 0.5 ns of its
sign-off setup. Once routed, the repaired layout would therefore be expected
near -13 ns at sign-off.

6 What is left
==============

- Setup. Repair of the new cells within the limit leaves the patch about
  13 ns late on global routes, and section 4 shows that no cell sizes of
  this cut can close it. Stepping B at 80 MHz needs the late select moved
  into the base logic behind the lookup terms, beyond the 300 cells of the
  ECO limit, or a relaxed clock for the stepping B revision.
- Routing of the repaired cells. The router calls should stop at the call
  with the fewest violations instead of going on from its wires. The
  upsized cells in the densest part of the loop may need a wider reroute
  margin than 10 um.
- The slew and capacitance pins left over (336 and 3 on the placed
  netlist), for which the limit leaves no further buffers.
- Equivalence of the repaired netlist, which was not run. Sizing, pin swaps
  and buffers keep the logic, and ``make equivalence-eco`` left the wait's
  cone open on the netlist before repair.
