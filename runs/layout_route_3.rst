.. ===========================================================================
.. layout_route_3.rst : routed base revision with gated scan outputs
.. ===========================================================================

==============================================
Routed base revision with gated scan outputs
==============================================

1 Cause
=======

The reset X check on the final netlist of ``layout_route_2`` found 13 of
the 16 ``scan_out`` ports unknown at all 400 checked edges after reset in
the functional mode. The scan stitch wired each port straight to the last
flop of its chain, and those flops hold no reset. The interface
specification (section 11) requires ``scan_out`` to be low in the
functional mode. The following lines are from that check.

.. code-block:: text

   400 clk and 98 reg_clk edges checked from edge 3 after release, 5200 unknown values
   scan_out[0] unknown at 400 edges, first at edge 3
   scan_out[11] unknown at 400 edges, first at edge 3
   BENCH FAIL

2 Fix
=====

The scan stitch now drives each ``scan_out`` port through a
sky130_fd_sc_hd__and2_2 gate (``scan_out_gate_N``), whose inputs are the
last flop of the chain and ``scan_mode``. The gates are created before
global placement, so they are placed and repaired with the rest of the
design.

Timing repair remapped the gate of chain 10 into a NAND gate and two
inverters. The chain trace therefore follows the combinational cone behind
each port and requires two leaves, ``scan_mode`` and one scan flop. The
scan shift and reset X simulations judge the function of the cone.

A first attempt held the gates with a do-not-touch flag. The flow stopped
in the stitch itself with ``ODB-0369`` (no connection may be made to a
do-not-touch instance), and the flag was dropped.

3 Results
=========

The design was laid out again from global placement to the GDS with
``make final`` on four threads in 4 min 10 s. Flow figures come from the
flow's final report, with the flow's extraction and the flow SDC. Sign-off
figures come from the whole run ``signoff_1`` on ``layout_route_2`` and
from ``signoff run --only slack,electrical`` on ``layout_route_3``. The
figures of both layouts are given in the following table.

================================= ===================== =====================
Figure                            layout_route_2        layout_route_3
================================= ===================== =====================
Worst setup slack, flow (ss)      +0.72 ns              +0.50 ns
Shortest clk period, flow         11.78 ns              12.00 ns
Setup slack, sign-off             +0.83 ns (func, ss)   +0.69 ns (func, ss)
Hold slack, sign-off              +0.086 ns (ff)        +0.097 ns (ff)
Electrical, sign-off              pass                  pass, 19 of 19
Detailed routing violations       0                     0
Antenna violations left           0                     0
Hold buffers at global routing    1,085                 1,204
Wire length                       4.61 m                4.65 m
Cells and taps                    884,237 um2           869,020 um2
clk skew at the registers (ss)    0.30 ns               0.36 ns
clk insertion delay (ss)          3.37 to 3.67 ns       3.67 to 4.03 ns
clk port registers (ss)           -0.15 to +0.10 ns     -0.19 to +0.10 ns
SRAM clocks against their         -0.22 to +0.03 ns     -0.30 to +0.18 ns
registers (ss)
================================= ===================== =====================

The added gates changed global placement and with it every later stage.
The worst flow path still runs in the interpolator. The clock tree came out
longer and its skew grew by 60 ps, but port registers stay within 0.19 ns
of the mean, against the clock report's limit of 0.25 ns (sign-off allows
0.5 ns). The SRAM clock of the read port of bank 1 (``clk1``) arrives
0.30 ns ahead of its capture registers at ss, which the half-period read
path absorbs. Setup slack at sign-off fell by
0.14 ns, and hold slack rose by 11 ps.

4 Scan checks
=============

The project's own checks on the final netlist and DEF of this layout are
given in the following table.

================================= =============================================
Check                             Result
================================= =============================================
Chain trace                       16 chains, 15,665 of 15,665 scan flops,
                                  1,040 or 1,041 flops on clk, 58 on reg_clk
Scan shift                        pass, length of each chain measured
Scan shift, bad inputs            fail as intended (an SCD tied low, an open
                                  SCD, an open scan_mode gate input)
Reset X check, final netlist      pass, 0 unknown values in 400 clk and 98
                                  reg_clk edges
Reset X check, bad input          fail as intended (gates held open by a
                                  constant): 13 scan outputs unknown
================================= =============================================
