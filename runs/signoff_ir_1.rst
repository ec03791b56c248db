.. ===========================================================================
.. signoff_ir_1.rst : IR drop fed at the met5 strap ends
.. ===========================================================================

======================================
IR drop fed at the met5 strap ends
======================================

1 Cause
=======

The recorded sign-off run ``signoff_2`` fed each supply over all 65 of its
met5 pin shapes, along their whole length, and gave a static drop of
0.034%. In the decoder, the met5 straps of the block are the only met5
over it. The grid of the decoder joins them at their ends, on the west and
east edges of the core. A feed along the whole strap therefore hides the
drop along 3.5 mm of met5.

2 Fix
=====

``scripts/power_sources.py`` reads the met5 straps of the final DEF and
writes ``signoff/luma_inter_power.toml``, which the sign-off configuration
includes. Each strap is fed at two points, 0.8 um inside its ends, so each
supply has 130 feed points. ``make power-sources`` writes the file again
after a layout change.

3 Results
=========

``signoff run --only power,ir`` on layout ``layout_route_3`` took
13 min 28 s. The figures of both feeds are given in the following table.

=============== ====================== =====================================
Supply          Whole straps           Strap ends
                (``signoff_2``)        (this run)
=============== ====================== =====================================
VDD             0.034% (0.613 mV)      0.465% (8.38 mV), at bank 2's SRAM
VSS             0.032% (0.573 mV)      0.461% (8.30 mV), at a clock leaf
                                       buffer near the die centre
=============== ====================== =====================================

The power was 127.7 mW on the workload run at tt_025C_1v80 in both runs.
The worst drop lies near the middle of the die, farthest from both strap
ends, and is 0.47% against the limit of 3%.

4 Caveats
=========

The figures are estimates, because the SRAM power is only what their
typical views and the stated macro power give.
