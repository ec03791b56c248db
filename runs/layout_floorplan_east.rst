.. ===========================================================================
.. layout_floorplan_east.rst : east units fenced in the east region
.. ===========================================================================

======================================
East units fenced in the east region
======================================

1 Design
========

The floorplan (implementation plan, section 11) puts the interpolator and
the motion outputs in the east region, next to the prediction and motion
pins. In the last routed layout the east region was almost empty, and the
placer drew the interpolator into the bank channel, east of the lookup
loop. The same happened without a region in ``layout_fp0`` below, where
the global router's tightest gcell lay in the lookup loop.

The netlist is flat. Only registers and clock gates keep their unit names
(2,616 of ``u_interpolator``, 160 of ``u_motion_output``). The
combinational cells are unnamed. A fence on names alone would hold the
registers and leave their logic outside.

2 Change
========

A hook before the first global placement creates the region
``east_units`` and its group. Its members are the cells named
``u_interpolator.*`` and ``u_motion_output.*``, and each unnamed cell whose
fan-out ends only at those registers or at the ``pred_*`` and ``motion_*``
ports. This adds 5,458 cells. The 41 unnamed cells that also feed other
units stay free. The hook reports the following lines.

.. code-block:: text

   region  east_units EXCLUSIVE  x 2894.78 to 3525.90 um in 5 stripes of 110.40 um, channels 19.78 um
   region  east_units 8234 cells (2776 named, 5458 by fan-out), 128817 um2, 0.13 of the boxes

Coordinates are die coordinates, and the bank row ends at x = 2,884.7 um
(2,880 um in the core). The region starts 10 um east of the bank row and
ends 20 um inside the east core edge, over the full core height. It is cut
into five stripes with 19.8 um channels between them.

The placer and the legalizer also keep other cells out of a region of the
INCLUSIVE or SUGGESTED type. With a single box, clock buffers, port buffers
and repair buffers on nets that leave the region were therefore held
outside it, and legalization moved port buffers by up to 660 um. The
channels and the east strip take those buffers near their loads. Repair
buffers on nets inside the region join the group, which grows to 9,294
cells after the tree.

The floorplan check has a new line, ``east_units``. It requires all named
cells of the two units to lie east of the bank row and all group members to
lie within the region's outline. Global placement leaves some members in
the channels, which legalization clears. The check therefore takes the
outline and not each stripe. After the tree all 9,294 members lay inside
their stripes, and no other cell overlapped them.

3 Results
=========

Four runs were made on one copy of the synthesized netlist, taken during
the lookup loop rework after its steps 1 and 2 (Lookup loop rework for
stepping B, section 2). It has 43,525 cells with the ten SRAMs and 15,665
flops. It holds the pointer mask of step 1 but not yet the hit register of
step 3, so its count matches neither the 44,240 cells of ``a443050`` nor the
46,707 of the final rework.
``layout_fp0`` has no region. ``layout_fp1`` and ``layout_fp2`` have one
box over the east region, as INCLUSIVE and SUGGESTED. ``layout_fp`` has the
five stripes as EXCLUSIVE.

Setup is at ss_100C_1v60 with 5% OCV. At placement it is the estimate of
``make report-placed-timing``. After the tree and at global routing it is
read after the flow's repair. Overflow is that of the first global route
on the tree stage's database, in tracks over the held-back capacity. The
loop density is the cells' area over the free area in the box spanned by
the 5th to 95th percentile of the lookup loop's register positions. The
runs are compared in the following table, each column named by its folder.

================================== =========== =========== =========== ===========
Figure                             fp0         fp1         fp2         fp
================================== =========== =========== =========== ===========
Setup WNS, placement               +0.62 ns    +0.23 ns    +0.15 ns    -0.14 ns
Setup TNS, placement               0.00 ns     0.00 ns     0.00 ns     -0.14 ns
Setup WNS, after the tree          +0.64 ns    +0.47 ns    +0.63 ns    +0.51 ns
Setup TNS, after the tree          0.00 ns     0.00 ns     0.00 ns     0.00 ns
Hold WNS, after the tree           +0.10 ns    +0.10 ns    +0.10 ns    +0.10 ns
Setup WNS, global routing          +0.43 ns    +0.19 ns    +0.36 ns    +0.56 ns
Overflow, global routing           495 on      286 on      385 on      191 on
                                   430 edges   262 edges   362 edges   181 edges
Tightest gcell                     104% at     107% at     106% at     104% at
                                   1932, 787   2222, 814   2263, 800   1283, 538
Wire, global routing               5.94 m      6.39 m      6.51 m      6.09 m
Placer's routing estimate, top 1%  1.07        4.13        4.27        1.11
Largest legalization move          213 um      654 um      656 um      202 um
Cells moved over 50 um             190         532         546         255
Interpolator registers, mean x     2,596 um    3,254 um    3,260 um    3,270 um
Lookup loop registers, mean x      1,920 um    2,270 um    2,264 um    2,293 um
Loop density, placement            0.472       0.439       0.452       0.438
Loop density, after the tree       0.490       0.452       0.463       0.450
================================== =========== =========== =========== ===========

The following lines are from the floorplan check of ``layout_fp`` on the
placed DEF, where the group has 9,191 members. The tree stage's repair
buffers bring it to the 9,294 of section 2.

.. code-block:: text

   PASS  east_units         2776 cells of u_interpolator.*, u_motion_output.* and 9191 group members
                            against the bank row at x 2884.7 um; cells west of it 0, members outside the region 0
   20 passed, 0 failed

The placed design of ``layout_fp0``, which has no region, fails the same
line with all 2,776 cells west of the bank row. ``make check-floorplan-bad``
moves ``u_interpolator.history[0][0]`` to x = 1,500 um, and the check then
fails as follows (shortened).

.. code-block:: text

   FAIL  east_units         2776 cells of u_interpolator.*, u_motion_output.* and 9191 group members
                            against the bank row at x 2884.7 um; cells west of it 1, members outside the region 1
                            u_interpolator.history\[0\]\[0\]$_DFF_P_ at x 1500.0, ...

4 Diagnosis
===========

With one box (``layout_fp1``), the port buffers of the ``pred_*`` and
``motion_*`` pins were moved about 640 um west to the region's edge. The
interpolator's clock leaves stood at its west edge, and the clock reached
the interpolator 0.49 ns later than in ``layout_fp0``. With the stripes,
182 clock buffers lie in the east region, and the clock reaches the
interpolator's worst path at 3.81 ns, as in ``layout_fp0``.

The placement estimate of ``layout_fp`` fails on one path, from
``u_lookup_loop.stage[67]`` to ``u_read_sequencer.full``. The lookup loop
moved 370 um east into the room that the interpolator left, while the read
sequencer stayed near x = 2,017 um. Repair after the tree meets the path.
The worst setup slack is then 0.13 ns below ``layout_fp0`` after the tree
and 0.13 ns above it at global routing.

After the tree the worst path of both runs is a scan enable path of reg_clk
in the register block, which the flow times with scan_en free. The worst
clk path is inside the interpolator (``horizontal_frac_y`` to
``vertical_q``), with +0.83 ns in ``layout_fp0`` and +0.53 ns in
``layout_fp``. At ``vertical_q[58]``, the worst endpoint of ``layout_fp``,
the clock arrivals are the same in both runs. The 0.39 ns of extra data
delay is in sizing, because repair left most of the adder chain at fa_1
where ``layout_fp0`` has fa_2. The region's wires do not cause that loss,
and the path still meets with margin, so it was left as it is.

The region costs 2.5% of wire and lowers the overflow by 61%. The tightest
gcell moved from the lookup loop to the mouth of the channel between banks
4 and 5. A patch of 300 cells, at the netlist's mean of 7.3 um2 a cell,
adds about 0.014 to the loop density.

5 Decision
==========

The five EXCLUSIVE stripes are kept. The region matches the east region of
the floorplan, and the implementation plan is unchanged.

6 Not checked
=============

Detailed routing, antennas, hold beyond the flow's repair at the fast
corner and sign-off were not run with the region. The placer's routing
estimate of 4.1 with one box was not traced to its place. The lookup loop
stays in the middle of the bank channel with or without the region, not at
its mouth as the floorplan places it. The stepping B ECO flow was not run
on a base layout with the region.

The picture of ``layout_fp`` after the tree is ``build/layout_fp/cts.png``.
The picture script of ``make layout-picture`` wrote it into the run's
folder, and the document picture was left unchanged.
