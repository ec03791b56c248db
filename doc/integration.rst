.. ===========================================================================
.. integration.rst : integration notes for the luma_inter block
.. ===========================================================================

===============================
luma_inter integration notes
===============================

1 Block
=======

``luma_inter`` is delivered as a hardened block of sky130hd with ten SRAM
macros inside. Its signals are routed on met1 to met4 and its supply straps
run on met5, which is the decoder's power layer. The block is signed off
on its own at 80 MHz (``clk``) and 20 MHz (``reg_clk``) in the functional
mode and at 20 MHz in the shift mode. The port list, the protocols and the
registers are given in the interface specification.

The physical figures of the base revision are given in the following table.

=========================== =================================================
Figure                      Value
=========================== =================================================
Die                         3,552.58 x 1,781.60 um, origin at (0, 0)
Core                        (4.60, 5.44) to (3,547.98, 1,776.16) um
Signal pins                 met2 (south edge) and met3 (west and east edges),
                            on the sides of the interface specification
                            (section 3)
Supply pins                 ``VDD`` and ``VSS``, 65 met5 straps each, 1.60 um
                            wide at a pitch of 27.20 um, running west to
                            east across the core
Obstructions                every layer up to met5 over the whole die, the
                            met5 straps being pins
Cells                       46,707 after synthesis, 15,707 flops, 10 SRAMs
Power (typical workload)    127.7 mW at tt_025C_1v80, an estimate for the
                            SRAMs
Static IR drop              0.47% (8.4 mV) with each met5 strap fed at both
                            ends
=========================== =================================================

The top level joins ``VDD`` and ``VSS`` at the ends of the block's met5
straps, on the west and east edges of the core, and routes nothing over the
block.

2 Hand-off views
================

``make handoff`` writes the views of a routed revision into
``build/handoff/REVISION/``, as given in the following table.

=================================== =========================================
File                                Contents
=================================== =========================================
``luma_inter.gds``                  layout, SRAM layouts merged
``luma_inter.lef``                  abstract with pins, antenna data and
                                    obstructions
``luma_inter.v``                    final netlist
``luma_inter_CORNER.spef``          parasitics, maximum RC at ss_100C_1v60,
                                    nominal at tt_025C_1v80, minimum at
                                    ff_n40C_1v95
``luma_inter_CORNER.lib``           timing model of the functional mode, one
                                    per corner
``luma_inter_func_CORNER.sdc``      functional constraints, resolved at that
                                    corner
``luma_inter_shift_CORNER.sdc``     shift constraints, resolved at that
                                    corner
=================================== =========================================

Each timing model is written in a session with its own corner alone, from
the functional constraints without the input driving cell, so that the top
level adds its own driver. The models include the clock tree inside the
block, so a clock-to-output arc counts from the ``clk`` pin. The smallest
hold margin at an input, with an ideal input edge, is +0.04 ns at
ff_n40C_1v95 on ``fabric_rsp_data``. The SRAMs
have typical views only, and their delays carry a derate of 10% either way
at every corner.

The constraints are plain SDC and are read as they are, with no script or
file besides them. Each file is written from the block's own SDC of its mode
as sign-off reads it, in a timing session of that mode and corner alone on
the routed layout. The port delays count from the mean clock arrival at the
port registers, so each one names the register nearest that mean as its
reference pin (``-reference_pin``). That register differs between corners,
which is why every corner has its own file. The clocks are propagated, and
the SRAM derates name the macro cells under any library, so that the top
level's own names for the SRAM Liberty serve. The port drivers and loads
are those of the block's sign-off, which the top level replaces with its
own. Times are in ns and capacitances in pF, the units of the kit's
Liberty. Each file reads into OpenROAD's timer on the delivered netlist without
a warning, and gives the same constraints and worst slacks as the block's
own SDC of that mode.

3 Clocks and resets
===================

The clock figures of the base revision, from its recorded sign-off run and
the clock tree report of its layout, are given in the following table.

=============================== ================= =================
Figure                          ss_100C_1v60      ff_n40C_1v95
=============================== ================= =================
``clk`` insertion delay         3.67 to 4.03 ns   1.46 to 1.61 ns
``clk`` mean at port registers  3.89 ns           1.44 ns
``reg_clk`` insertion delay     0.54 ns           0.22 ns
=============================== ================= =================

The top level's clock tree should reach the ``clk`` pin so that the
block's port registers, about 3.9 ns behind it at ss_100C_1v60, meet the
port budgets of the interface specification. ``clk`` enters at the centre
of the south edge.

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is
released inside the block by a reset synchronizer on its own clock, so the
top level needs no release timing. They are timed only by a bound of one
``clk`` period on their delay.

4 Test
======

Scan has 16 chains of muxed scan flops, 15 on ``clk`` (1,042 to 1,044
flops each) and one on ``reg_clk`` (58 flops), entered at ``scan_in[k]``
and left at ``scan_out[k]``. In the shift mode ``scan_mode`` and
``scan_en`` are high, both resets pass straight from their ports, and
shifting runs at 50 ns on both clocks. In the functional mode both are low
and every ``scan_out`` is low. The chain order is fixed by the layout, and
the lengths are checked by the project's scan shift simulation on the final
netlist.

5 Revisions
===========

Two revisions are delivered, with the same pins, outline, supply straps,
clock tree and scan chains. The base revision is the block as designed.
Stepping B changes the victim choice of the line cache (interface
specification, section 8.3) by an ECO on the base layout: the ranker of the
lookup loop leaves out the lines that the group hits. No other function
changes, and the register map, formats and port protocols are the same.

The differences are given in the following table.

=============================== ================== ========================
Figure                          Base               Stepping B
=============================== ================== ========================
Views                           ``build/handoff/   ``build/handoff/
                                base/``            stepping_b/``
Cells of the layout             the routed base    the base, 73 gates
                                                   replaced, 155 added
Replays in the lookup loop      on a hit to a line none
                                that a miss takes
Line requests on the fabric     a replayed line is each needed line once
                                requested twice    per stay in the cache
=============================== ================== ========================

At the fabric request port, a group whose hit line would be taken by one of
its own misses makes the base revision request that line again after the
replay, while stepping B keeps it and takes the next candidate. The order of
requests therefore differs between the revisions on such groups, and the
number of requests falls in stepping B. The request protocol itself is the
same in both (interface specification, section 8). Each revision's views go with
its own GDS and netlist only; its Liberty models, SPEF and SDC are written
from its own routed database, and a view set is checked against its own
final DEF.
