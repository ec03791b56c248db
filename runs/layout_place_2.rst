.. ===========================================================================
.. layout_place_2.rst : placement density trial
.. ===========================================================================

=============================
Placement density trial
=============================

1 Design
========

The first placement of the full netlist (``layout_place_1``) packed the
logic at a target density of 0.50 into the channel between the bank rows
and left the east region almost empty. Its routing estimate put the top 1%
of the die at 1.13 of capacity and the top 5% at 1.02 in the horizontal
direction, which is that of the west-to-east data flow. The trial lowered
``PLACE_DENSITY`` to 0.40 on the same netlist and settings, so that the
logic could spread into the east and west regions.

2 Results
=========

Both runs are compared in the following table.

=============================== ================ ================
Figure                          Density 0.50     Density 0.40
=============================== ================ ================
Routing estimate, top 1 %       1.13             1.09
Routing estimate, top 5 % H     1.02             0.97
Routing estimate, top 5 % V     1.00             0.95
Wire length estimate            4.29 m           4.74 m
Timing-driven area added        +14.2 %          +15.6 %
Utilization                     46.5 %           46.7 %
Worst setup slack               +0.25 ns         +0.28 ns
Worst hold slack (ss)           +0.32 ns         +0.36 ns
=============================== ================ ================

3 Decision
==========

The lower density eased the estimate by about 5% and cost 11% more wire,
with the same slack. The gain is too small for the cost in wire, and the
density stays at 0.50. The global route of the next stage, which sees the
channel mouths and the fill strips, decides whether the channel needs more
room.

4 Not checked
=============

Routing and DRC were not run at this stage.
