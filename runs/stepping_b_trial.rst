.. ===========================================================================
.. stepping_b_trial.rst : synthesis trial of the stepping B victim choice
.. ===========================================================================

=====================================
Stepping B trial of the lookup loop
=====================================

1 Design
========

Stepping B changes only the victim choice of the lookup loop. The change is
the patch ``eco/stepping_b.patch``, applied with ``patch -p1`` at the
repository root. Candidates that hold a line that the group hits are left
out, and miss m takes the m-th remaining candidate. The group waits while
fewer candidates remain than it has misses (interface specification,
section 8.3).

The hit bit of each candidate, which the base revision computes beside the
tag compare, supplies the survivors. Because no taken candidate is then a
hit, the replay logic of the base revision does not act, and it is left as
it is.

Both revisions pass the fetch unit testbench at four and eight filter
columns. Its directed cases give two replays in the base revision and none
in stepping B. In stepping B, a group that hits the only two free lines
waits until a read releases a pin. A stepping B loop without the survivor
wait, or without the rank select, fails the testbench.

2 Runs
======

The fetch unit was synthesized alone at ss_100C_1v60 with four filter
columns and the typical views of the SRAM macros, on four threads. All
registers were kept, and the lookup loop was kept as a module so that its
paths are reported apart. The unit clock is 11.5 ns, which is the 12.5 ns
period less 1 ns of margin.

Each revision was also built without a clock, for area alone, and with an
8.0 ns clock. The loop misses the 8.0 ns clock, which shows the length of
its path.

3 Results
=========

Slacks are the synthesis estimate of the layout, which counts the buffers
of wide nets as built. The worst slack of the loop is that of the latest
path that starts and ends in the loop. The figures of both revisions are
given in the following table.

=============================== ========== ========== ==========
Figure                          Base       Stepping B Change
=============================== ========== ========== ==========
Unit cells, 11.5 ns clock       13,290     14,198     +908
Loop cells, 11.5 ns clock       7,969      8,819      +850
Unit cells, area build          11,840     11,925     +85
Loop cells, area build          6,928      7,048      +120
Loop worst slack, 11.5 ns       +0.04 ns   +0.04 ns   0.00 ns
Loop worst slack, 8.0 ns        -1.73 ns   -2.48 ns   -0.75 ns
=============================== ========== ========== ==========

4 Cause of the differences
==========================

The rank select adds about 120 cells of logic to the loop. It sits behind
the tag compare, because a survivor needs the hit bit of its candidate, its
rank needs the survivors ahead of it, and the victim of a miss needs the
ranks. In the base revision miss m takes candidate m, so a victim depends
only on the miss order. The latest path of the loop therefore grows by
about 0.75 ns, from the pointer through the ranks and the hit bits to the
tag enables and the replaceable flags.

At 11.5 ns both revisions meet the clock with almost no slack left,
because synthesis gives spare time back as area. Stepping B holds the same
slack by restructuring and upsizing the longer path. The loop grows by 850
cells, of which about 120 are the logic itself, so the restructuring and
upsizing cost about 730 cells. At an 8.0 ns clock, where both miss, the
base loop could close at about 9.7 ns and stepping B at about 10.5 ns.

5 Placement trial
=================

The whole design with the stepping B patch applied was synthesized and
placed through global placement in a separate checkout of commit
``ee150ac``. It used the flow, floorplan and settings of the base revision
(``make synth place``, then ``make report-placed-timing``, four threads).
The slacks of the base revision come from run ``layout_place_1``, and its
cell count from the synthesis of commit ``a443050`` (Synthesis runs and the
filter width, section 1). Timing is at ss_100C_1v60 with 5% OCV and ideal
clocks. The placed figures of both revisions are given in the following
table.

=============================== ========== ========== ==========
Figure                          Base       Stepping B Change
=============================== ========== ========== ==========
Synthesized cells, whole design 44,240     45,536     +1,296
Worst setup slack, placed       +0.25 ns   +0.13 ns   -0.12 ns
Worst hold slack, placed (ss)   +0.32 ns   +0.29 ns   -0.03 ns
=============================== ========== ========== ==========

The worst placed path of stepping B runs inside the loop, from the
replacement pointer (``pointer[19]``) to a pin count (``pins[111]``), as in
the base revision, and still meets the clock.

Resynthesis of the whole design adds 1,296 cells, four times the ECO's
limit of 300, because synthesis rebuilds and upsizes the loop around the
longer rank select. The ECO therefore cannot take the resynthesized netlist
as it stands. It must copy only the changed cones of the loop into the
frozen database and size them in place, so that the functional ECO stays
a change of one database (luma_inter implementation plan, section 1). The
logic of the rank select itself is about 120 cells (section 3).
