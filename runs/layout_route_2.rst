.. ===========================================================================
.. layout_route_2.rst : routed layout of the base revision
.. ===========================================================================

====================================
Routed layout of the base revision
====================================

1 Run
=====

The netlist of ``make synth`` at commit ``a443050``, with 44,240 cells,
was laid out from the floorplan to the GDS with ``make final``. The run
took about five minutes on eight threads.

The clock enters at the centre of the south edge. There one clkbuf_16
drives an 880 um trunk to a second clkbuf_16 at the die centre, and the
tree is built from there. The SRAM clock pins are sinks of the register
tree. Timing is repaired after the tree under the SDC read again, at
ss_100C_1v60 and ff_n40C_1v95 with a hold margin of 0.10 ns, and again at
global routing.

Signals are routed on met1 to met4, and met5 carries only the supply
straps. Antennas are repaired on the global routes with a 30% margin and
again by the detailed router. Filler cells close the rows. The GDS is
merged with the GDS of the SRAMs, and the top-level pin shapes are copied
to the drawing datatype.

2 Results
=========

Timing is taken from the flow's final report, with the flow's extraction
and the flow SDC (scan_en free, 5% OCV and 10% on the SRAMs). The figures
of the routed design are given in the following table.

=============================== ================================================
Figure                          Routed
=============================== ================================================
Worst setup slack (ss)          +0.72 ns, ``u_interpolator.horizontal_frac_y``
                                to ``u_interpolator.vertical_q``
Total negative slack            0.00 ns
Worst hold slack                +0.11 ns at ff_n40C_1v95
Shortest clk period             11.78 ns
Slew, load and fanout           no violation
Global routing                  no edge short of tracks, 334 tracks over the
                                held-back capacity on 298 edges
Detailed routing                0 violations after 5 of 64 iterations
Antennas, global routes         227 repaired (65 diodes, 27 repeaters,
                                15 load gates)
Antennas, detailed routes       708 repaired (660 jumpers, 95 diodes,
                                43 load gates, 1 repeater)
Antennas left                   0
Wire                            4.61 m, 609,063 vias
Cells and taps                  884,237 um2, 47.5% with the SRAMs
Hold buffers                    237 after the tree, 1,085 at global routing
=============================== ================================================

3 Clock tree
============

The clock figures come from ``make report-clock-tree`` on the final DEF
and SPEF. Arrivals are the late ones, derates included, and port registers
are those on paths to or from data ports. The figures are given in the
following table.

=============================== ===================== =====================
Figure                          ss_100C_1v60          ff_n40C_1v95
=============================== ===================== =====================
clk insertion delay             3.37 to 3.67 ns       1.33 to 1.48 ns
clk skew at the registers       0.30 ns               0.14 ns
clk slew at register clock pins 0.19 ns at most       0.09 ns at most
Gated against ungated registers +0.034 ns             +0.005 ns
clk port registers (1,189)      -0.15 to +0.10 ns     -0.07 to +0.05 ns
                                of the mean           of the mean
reg_clk insertion delay         0.57 to 0.58 ns       0.23 ns
reg_clk port registers (53)     within 2 ps           within 2 ps
SRAM clocks against the mean    -0.22 to +0.03 ns     -0.11 to +0.02 ns
of their registers
=============================== ===================== =====================

The tree has 2,472 buffers and inverters on clk and 5 on reg_clk. Port
registers lie well within the clock report's limit of 0.25 ns, which is 2%
of the period and tighter than sign-off's limit of 0.5 ns. Each SRAM clock
is within 0.22 ns of the registers that capture its read data or launch its
write port. At tt_025C_1v80 the slowest register clock pin has 0.12 ns of
slew, against the sign-off limit of 0.15 ns.

4 Not checked
=============

The slack and electrical groups of sign-off were run only on
``layout_route_1``. There the electrical check fails the SRAM address
pins against the kit's limit of 0.04 ns until the configuration lists them
as macro pins. Under the functional SDC with the flow's extraction, this
design has no slew, capacitance or fanout violation at ss_100C_1v60. Its
slack there is +0.72 ns for setup and +0.37 ns for hold.

The kit's KLayout deck (front end, back end and grid, SRAMs excluded) was
run directly on the final GDS. It took 68 minutes on eight threads and
wrote no marker in any of its 236 rule categories. The DRC, LVS, power and
IR drop checks of sign-off are still to be run.
