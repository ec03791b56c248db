.. ===========================================================================
.. integration.rst : integration notes for the luma_inter block
.. ===========================================================================

===============================
luma_inter integration notes
===============================

1 Block
=======

``luma_inter`` is delivered as a hard block in sky130hd that contains ten
SRAM macros. Its signals are routed on met1 to met4, and its supply straps
run on met5, the decoder's power layer. The block is signed off standalone
at 80 MHz or 90 MHz (``clk``, by speed grade) and 20 MHz (``reg_clk``) in
the functional mode, and at 20 MHz in the shift mode. Both grades sign off
the same layout, which is closed at 90 MHz, and their port budgets are the
same shares of the period (plan, section 10). The ports, protocols and registers are given in
the interface specification.

The physical figures of the release 1.2 base revision are given in the
following table. They come from the recorded sign-off runs ``signoff_7``
(80 MHz) and ``signoff_90_1`` (90 MHz) on the routed base layout ``t90_l``.

=========================== =================================================
Figure                      Value
=========================== =================================================
Die                         3,552.58 x 1,781.60 um, origin at (0, 0)
Core                        (4.60, 5.44) to (3,547.98, 1,776.16) um
Signal pins                 met2 (south edge) and met3 (west and east edges),
                            on the sides given in the interface
                            specification (section 3)
Supply pins                 ``VDD`` and ``VSS``, 65 met5 straps each, 1.60 um
                            wide at a pitch of 27.20 um, running west to
                            east across the core
Obstructions                all layers up to met5 over the whole die, with
                            the met5 straps as pins
Cells                       47,506 after synthesis, the 10 SRAMs included
Flops                       15,697 scan flops, 15,639 on ``clk`` and 58 on
                            ``reg_clk``
Power (typical workload)    87.12 mW at 80 MHz and 98.84 mW at 90 MHz, at
                            tt_025C_1v80, with the SRAM share estimated
Worst slack                 setup +1.050 ns at 80 MHz and +0.244 ns at
                            90 MHz, hold +0.112 ns, over both modes and the
                            three corners
Static IR drop              0.33% (5.9 mV) at 80 MHz and 0.37% (6.7 mV) at
                            90 MHz, with each met5 strap fed at both ends
=========================== =================================================

The top level connects ``VDD`` and ``VSS`` at both ends of the met5 straps,
on the west and east edges of the core, and routes nothing over the block.

2 Hand-off views
================

``make handoff`` writes the views of a routed revision to
``build/handoff/REVISION/`` for the 80 MHz grade and to
``build/handoff/REVISION_90/`` for the 90 MHz grade. The two sets share the
layout, netlist, abstract and parasitics, and differ in their constraints
and timing models. The views are listed in the following table.

=================================== =========================================
File                                Contents
=================================== =========================================
``luma_inter.gds``                  layout, with the SRAM layouts merged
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

Each timing model is written in a session that loads its corner alone. It is
built from the functional constraints without the input driving cell, so
that the top level can add its own driver. The models include the block's
clock tree, and clock-to-output arcs are measured from the ``clk`` pin. The
SRAMs have typical views only, and their delays are derated by 10% in both
directions at all corners.

The layout pads the inputs for hold as if each were driven by an ideal
edge, as in the timing models. Every input then meets hold at ff_n40C_1v95
by at least +0.199 ns in both modes and both grades. This figure is the hand-off views'
input hold check (``make handoff-base``), which times the fast corner's
extraction with each mode's constraints stripped of their driving cells. With the sign-off driver
(``sky130_fd_sc_hd__buf_2``) the inputs are covered by the worst hold slack
of section 1. The models carry the hold requirements of the inputs, so the
top level's timing shows them.

The constraint files are plain SDC and need no other script or file. Each
is written from the block's SDC for its mode, as sign-off reads it, in a
timing session of that mode and corner alone on the routed layout. Port
delays are relative to the mean clock arrival over the registers of their
clock. Each port delay therefore names the register nearest that mean as its
reference pin (``-reference_pin``). This register differs between corners,
which is why there is one file per corner.

The clocks are propagated. The SRAM derates match the macro cells in any
library, so they apply under whatever library names the top level gives the
SRAM Liberty. The port drivers and loads are those of the block's sign-off
and are to be replaced by the top level's. Times are in ns and capacitances
in pF, as in the PDK's Liberty. OpenROAD's timer reads each file on the
delivered netlist without a warning, and each file gives the same
constraints and worst slacks as the block's SDC for that mode.

3 Clocks and resets
===================

``clk`` enters at the centre of the south edge. The clock figures of the
base revision at ss_100C_1v60 are given in the following table. They are
the arrivals at the clock pins of the flops, SRAMs aside, from the clock
tree report (``make report-clock-tree``) on the routed layout ``t90_l`` with
its extracted parasitics. The ECO of stepping B keeps the clock tree.

=============================== ==========================================
Figure                          ss_100C_1v60
=============================== ==========================================
``clk`` registers               15,639, of which 14,647 are gated
``clk`` insertion delay         4.530 to 5.136 ns, skew 0.606 ns
``clk`` mean arrival            4.906 ns (gated 4.905 ns, ungated 4.934 ns)
``clk`` slew at the registers   at most 0.229 ns
``clk`` levels                  16 to 21 cells from the port, 340 clock
                                gates
``reg_clk`` registers           58
``reg_clk`` insertion delay     0.728 to 0.735 ns
=============================== ==========================================

The port registers of ``clk`` lie from 0.270 ns before to 0.220 ns after its
mean arrival. Of these, 160 lie outside the project's margin of 0.222 ns at
90 MHz (2% of the period), and the clock tree report marks this as a
failure. Sign-off's clocks check passes them, with a port register skew of
0.299 ns against its limit of 0.5 ns (``signoff_7``, ``signoff_90_1``). The
top-level clock tree should reach the ``clk`` pin so that these registers,
about 4.9 ns later at ss_100C_1v60, meet the port budgets of the plan
(section 10).

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is
deasserted inside the block through a reset synchronizer on its clock, so
the top level needs no release timing. Their only timing constraint is a
maximum delay of one ``clk`` period.

4 Test
======

Scan uses 16 chains of mux-D scan flops, from ``scan_in[k]`` to
``scan_out[k]``. Fifteen chains are on ``clk`` with 1,042 to 1,044 flops
each, and one is on ``reg_clk`` with 58 flops. The chain order is set by the
layout. The chain lengths are checked by a scan shift simulation of the
final netlist.

In the shift mode, ``scan_mode`` and ``scan_en`` are high and both resets
pass straight from their ports. Shifting runs at 50 ns on both clocks. In
the functional mode both signals are low, and all ``scan_out`` bits are low.

The top level must drive ``scan_en`` so that it arrives at the block's pin
within 25 ns after ``clk``, the shift mode's input budget, counted from the
mean ``clk`` arrival like the other port delays (section 2). Each change of
``scan_en`` must then settle at the SCE pin of every scan flop and clock
gate, with that pin's setup time, before the first capture edge 50 ns after
the launching edge. Both sign-off modes hold ``scan_en`` constant and do not
time this transition. It is checked by ``make scan-enable``, which times the
shift constraints with ``scan_en`` free at ss_100C_1v60 on the routed layout
and its extracted parasitics, and which fails if any SCE pin is not reached.

The figures of the release 1.1 layouts, built from commit ``451dc91``, are
given in the following table. On the release 1.2 base the latest arrival is
39.155 ns and the worst slack +13.236 ns, over 15,697 scan flops and 340
clock gates. Times are measured from the ``clk`` edge at
the block's pin.

=============================== ================== ========================
Figure                          Base               Stepping B
=============================== ================== ========================
SCE pins timed                  15,697 scan flops, 15,697 scan flops,
                                270 clock gates    270 clock gates
``scan_en`` at its pin, 25 ns   29.617 ns          29.619 ns
after the mean ``clk`` arrival
Latest arrival at an SCE pin    38.704 ns          38.704 ns
Worst setup slack               +14.607 ns         +14.607 ns
=============================== ================== ========================

5 Revisions
===========

Two revisions are delivered with the same pins, outline, supply straps,
clock tree and scan chains. The base revision is the block as designed.

Stepping B changes the victim choice of the line cache (interface
specification, section 8.3) through an ECO on the base layout. The ranker of
its lookup loop leaves out the lines that the group hits. No other function
changes. The register map, formats and port protocols are the same.

The differences are given in the following table.

=============================== ================== ========================
Figure                          Base               Stepping B
=============================== ================== ========================
Views                           ``build/handoff/   ``build/handoff/
                                base/``            stepping_b/``
Layout                          ``int8``           ``eco_stepping_b_9``
Cells of the layout             the routed base    the base, 69 gates
                                                   replaced, 163 added
Power (typical workload)        85.71 mW           85.46 mW
                                (``signoff_6``)    (``signoff_eco_3``)
Replays in the lookup loop      on a hit to a line none
                                that a miss takes
Line requests on the fabric     a replayed line is each needed line once
                                requested twice    per stay in the cache
=============================== ================== ========================

A group can hit a line that one of its misses would take. The base
revision then replays the hit and requests that line again on the fabric
request port. Stepping B keeps the line and gives the miss the next
candidate. For such groups the order of requests differs between the
revisions, and stepping B sends fewer requests. The request protocol is the
same in both (interface specification, section 8).

The views of a revision must be used only with that revision's GDS and
netlist. Its Liberty models, SPEF and SDC are written from its routed
database, and each view set is checked against the revision's final DEF.
