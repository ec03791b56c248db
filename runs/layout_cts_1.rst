.. ===========================================================================
.. layout_cts_1.rst : clock trunk and SRAM clock pins
.. ===========================================================================

==================================
Clock trunk and SRAM clock pins
==================================

1 Design
========

The plan carries ``clk`` from its pin at the centre of the south edge to
the middle of the die by a trunk, builds the tree from there and puts the
SRAM clock pins on the register tree. Three tree runs on the netlist of
``layout_place_1`` compared ways to build this. All figures in this record
are placement estimates at ss_100C_1v60 with 5% OCV.

``layout_cts_0`` built the stock tree from the clock pin, for comparison.
``layout_cts_1`` inserted a trunk of four clkbuf_16 at 300 um steps. It
took the 20 SRAM clock pins off the clock before the tree and hung each on
the nearest leaf net of the register tree after it. ``layout_cts_2`` kept
two clkbuf_16, one beside the pin and one at the die centre, and left the
SRAM clock pins on the clock as sinks of the tree.

2 Results
=========

The three trees are compared in the following table.

================================== ================= ================= =================
Figure                             layout_cts_0      layout_cts_1      layout_cts_2
================================== ================= ================= =================
Trunk                              none              4 buffers         2 buffers
Pin to tree root                                     1.56 ns           0.85 ns
Latency at the registers           2.79 to 3.01 ns   4.32 to 4.43 ns   3.82 to 3.93 ns
Skew of the tree                   226 ps            105 ps            116 ps
Clock buffers                      4,832             2,539             1,889
reg_clk latency                    2.67 ns           1.38 ns           1.17 ns
Latest SRAM clock pin                                5.49 ns           4.73 ns
Register clock pins (timer)                          4.44 ns and up    4.28 to 4.58 ns
SRAM clocks against register mean                                      -0.16 to +0.31 ns
================================== ================= ================= =================

The last row gives the SRAM clock arrivals against the mean arrival of
their own registers.

3 Diagnosis
===========

Each repeater on the trunk costs about 0.37 ns at the slow corner, while
the 880 um of met3 and met4 between the pin and the centre add only 13 ps
of wire delay to a clkbuf_16. Two buffers are therefore kept, one to take
the edge from the pin and one to drive the tree.

The write ports of the banks face the fill strips along the die edges,
where no register lies. Hung on the nearest leaf after the tree, the clk0
pins were 455 to 858 um from the leaf's driver, and bank 1's clk0 arrived
1.05 ns after the earliest register. Left on the clock as sinks, each SRAM
clock pin gets a leaf buffer under a branch that also drives register
leaves. The pin is then on the register tree, and no macro tree is built.
This is the result that the plan asks for, with the wire to the pin built
into the tree's balance.

The stock tree also held reg_clk back by 1.8 ns to clk's latency, for hold
on crossings that the constraints already exempt. The tool settings tell
the tree builder not to wait for another tree.

4 Decision
==========

The trunk has two clkbuf_16, the SRAM clock pins stay on the clock as
sinks, and reg_clk's tree is built separately. The skew of the tree is
bounded at 0.15 ns, since the port budgets count from the mean arrival at
the registers.
