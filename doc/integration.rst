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
run on met5, the decoder's power layer. The block is timed standalone at
80 MHz or 90 MHz (``clk``, by speed grade) and 20 MHz (``reg_clk``) in the
functional mode, and at 20 MHz in the shift mode. Both grades use the same
layout, which is closed at 90 MHz, and their port budgets are the same
shares of the period (plan, section 10). The ports, protocols and registers
are given in the interface specification. The current design is
signed off in both revisions at both grades, and is not released
(luma_inter releases, section 10).

The block follows the AVS3 standard's prediction rules. Software and
verification models at the top level must assume the following:

* Each list of a subblock is rounded and clipped to an 8-bit sample on its
  own, and a bi-predicted subblock gives (p0 + p1 + 1) >> 1 of the two
  samples (interface specification, sections 7.2 and 7.3).
* Angular CUs of every size from 8x8 to 128x128 derive their motion by the
  standard's motion vector angular prediction. The CU beat marks a
  below-left column of W/4 entries and an above-right row of H/4 entries,
  and the parser marks only entries of CUs already processed in the picture
  (interface specification, section 5.3).
* ERROR bit 2 has no event and reads 0, so an angular CU of 128 samples
  raises no error (interface specification, section 9.3).

The physical figures of the base revision are given in the following table.
They come from the sign-off runs ``signoff_10`` (80 MHz) and ``signoff_90_4``
(90 MHz) on the routed base layout ``layout_probe_1``, and the cell count
from synthesis run ``synth_probe_1``.

=========================== =================================================
Figure                      Value
=========================== =================================================
Die                         3,552.58 x 1,781.60 um, origin at (0, 0)
Core                        (4.60, 5.44) to (3,547.98, 1,776.16) um
Signal pins                 509 pins on met2 (south edge) and met3 (west and
                            east edges), on the sides given in the interface
                            specification (section 3)
Supply pins                 ``VDD`` and ``VSS``, 65 met5 straps each, 1.60 um
                            wide at a pitch of 27.20 um, running west to
                            east across the core
Obstructions                all layers up to met5 over the whole die, with
                            the met5 straps as pins
Cells                       43,586 after synthesis, the 10 SRAMs included
Flops                       13,163 scan flops, 13,104 on ``clk`` and 59 on
                            ``reg_clk``
Standard-cell area          705,972 um2, and 45.8% of the core with the
                            macros
Power (typical workload)    87.11 mW at 80 MHz and 96.34 mW at 90 MHz, at
                            tt_025C_1v80, with the SRAM share estimated
Worst slack                 setup +1.422 ns at 80 MHz and +0.100 ns at
                            90 MHz, hold +0.090 ns, over both modes and the
                            three corners
Static IR drop              0.33% (6.0 mV) at 80 MHz and 0.37% (6.6 mV) at
                            90 MHz, with each met5 strap fed at both ends
=========================== =================================================

The worst hold figure is at ff_n40C_1v95 in both modes.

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
by at least +0.200 ns in both modes, at both grades and in both revisions.
This figure is the hand-off views' input hold check (run ``handoff_std_1``),
which times the fast corner's extraction with each mode's constraints
stripped of their driving cells. With the sign-off driver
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
base revision are given in the following table. They are the arrivals at
the clock pins of the flops, SRAMs aside, from the clock tree report
(``make report-clock-tree``) on the clock tree database of layout
``layout_probe_1``, with wire parasitics estimated from placement (run
``clock_probe_1``). The ECO of
stepping B keeps the clock tree.

=============================== ===================== =====================
Figure                          ss_100C_1v60          ff_n40C_1v95
=============================== ===================== =====================
``clk`` registers               13,104, of which      the same
                                12,090 are gated
``clk`` insertion delay         4.223 to 4.457 ns,    1.649 to 1.790 ns,
                                skew 0.233 ns         skew 0.141 ns
``clk`` mean arrival            4.320 ns (gated       1.720 ns (gated
                                4.318 ns, ungated     1.719 ns, ungated
                                4.344 ns)             1.733 ns)
``clk`` slew at the registers   at most 0.199 ns      at most 0.101 ns
``clk`` levels                  14 to 18 cells from   the same
                                the port, mean 15.36,
                                clock gates at levels
                                11 to 18
``reg_clk`` registers           59                    59
``reg_clk`` insertion delay     1.127 to 1.137 ns     0.436 to 0.443 ns
=============================== ===================== =====================

In the same report the 1,134 port registers of ``clk`` lie from 0.058 ns
before to 0.117 ns after its mean arrival at ss_100C_1v60, and from
0.061 ns before to 0.059 ns after it at ff_n40C_1v95. All of them are
within the project's margin of 0.222 ns at 90 MHz (2% of the period). The
53 port registers of ``reg_clk`` lie within 0.007 ns of their mean. The
clock pins of the SRAM ports arrive from 0.081 ns before to 0.295 ns after
the mean of the registers that they launch to or capture from at
ss_100C_1v60, and from 0.072 ns before to 0.086 ns after it at
ff_n40C_1v95.

On the routed layout with extracted parasitics, sign-off's clocks check
gives a mean ``clk`` arrival of 3.975 ns at ss_100C_1v60 and a port
register skew of 0.168 ns against its limit of 0.5 ns at both grades
(``signoff_10``, ``signoff_90_4``). The project's own report on the routed
layout places the port registers from 0.175 ns before to 0.123 ns after
the mean, inside its margin. The top-level clock tree should reach the
``clk`` pin so that the port registers, about 4.0 ns later at
ss_100C_1v60, meet the port budgets of the plan (section 10).

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is
deasserted inside the block through a reset synchronizer on its clock, so
the top level needs no release timing. Their only timing constraint is a
maximum delay of one ``clk`` period. A register read that the core performs
just before a core reset returns the values before the reset (interface
specification, section 2.1).

4 Test
======

Scan uses 16 chains of mux-D scan flops, from ``scan_in[k]`` to
``scan_out[k]``. Fifteen chains are on ``clk`` with 873 to 875 flops each,
and one is on ``reg_clk`` with 59 flops. The chain order is set by the
layout. The chain lengths are checked by a scan shift simulation of the
final netlist (own checks of ``layout_probe_1``).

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

The figures of the base layout ``layout_probe_1`` from its own checks are
given in the following table. Times are measured from the ``clk`` edge at
the block's pin.

=============================== ==========================================
Figure                          Base
=============================== ==========================================
SCE pins timed                  13,163 scan flops, 357 clock gates
``scan_en`` at its pin, 25 ns   28.976 ns
after the mean ``clk`` arrival
Latest arrival at an SCE pin    36.941 ns
Worst setup slack               +14.272 ns
=============================== ==========================================

5 Revisions
===========

Two revisions are delivered with the same pins, outline, supply straps,
clock tree and scan chains. The base revision is the block as designed.

Stepping B changes the victim choice of the line cache (interface
specification, section 8.3) through an ECO on the base layout. The ranker of
its lookup loop leaves out the lines that the group hits. No other function
changes. The register map, formats and port protocols are the same.

The differences are given in the following table. Setup slack and power
come from the sign-off runs ``signoff_10`` and ``signoff_90_4`` for the base
and ``signoff_eco_7`` and ``signoff_eco_90_5`` for stepping B. Stepping B's
sign-off fails at both grades on the slew at seven inputs of its ECO gates,
and at 90 MHz on setup, so its views are not signed off.

=============================== ==================== ========================
Figure                          Base                 Stepping B
=============================== ==================== ========================
Views                           ``build/handoff/     ``build/handoff/
                                base/``              stepping_b/``
Layout                          ``layout_probe_1``   ``eco_stepping_b_12``
Cells of the layout             the routed base      the base, 40 gates
                                                     removed, 126 added
Setup slack at 80 MHz           +1.422 ns            +1.027 ns
Setup slack at 90 MHz           +0.100 ns            -0.362 ns
Power at 80 MHz                 87.11 mW             85.68 mW
Power at 90 MHz                 96.34 mW             97.28 mW
Replays in the lookup loop      on a hit to a line   none
                                that a miss takes
Line requests on the fabric     a replayed line is   each needed line once
                                requested twice      per stay in the cache
=============================== ==================== ========================

A group can hit a line that one of its misses would take. The base
revision then replays the hit and requests that line again on the fabric
request port. Stepping B keeps the line and gives the miss the next
candidate. For such groups the order of requests differs between the
revisions, and stepping B sends fewer requests. The request protocol is the
same in both (interface specification, section 8).

The views of a revision must be used only with that revision's GDS and
netlist. Its Liberty models, SPEF and SDC are written from its routed
database, and each view set is checked against the revision's final DEF.
