.. ===========================================================================
.. signoff_eco_2.rst : recorded whole sign-off run of stepping B
.. ===========================================================================

==============================================
Recorded whole sign-off run of stepping B
==============================================

1 Run
=====

The sign-off command ran whole and recorded its figures
(``signoff run signoff/luma_inter_eco.toml --record``, 65 min) on the ECO's
layout ``eco_stepping_b_8`` (commit ``9a42f3c``). It checked the layout
against the stepping B RTL and testbench runs, with the routed base
revision ``layout_route_4`` as the frozen start. The last lines of the
report are the following.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3888 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS luma_inter_eco: 30 passed; not applicable: rebuilt, levels, faults, record

2 Results
=========

The main figures are given in the following table.

=============== ==============================================================
Check           Figures and notes
=============== ==============================================================
frozen, goals   macros, clock tree, placement of each base cell, pins and
                outline kept but for the 64 replaced ranker gates, with 219
                cells added (limit 300)
slack           setup +0.046 ns (func, ss) and +4.478 ns (shift, ss), hold
                +0.075 ns at ff_n40C_1v95
electrical      no violation
bench, goals    all 11 stepping B runs pass, list cycles 30, hit latency 23
coverage        lines 99.5%, branches 98.5%
mutants         28 of 30, control 18 of 20, the same survivors as the base
equiv, rtl      pass against the stepping B RTL
power, ir       129.4 mW, 0.45% (8.2 mV), estimates for the SRAMs
routing, drc,   0 violations, DRC clean (density not checked), LVS clean,
lvs, antenna    antennas within the rules
=============== ==============================================================

3 Caveats
=========

Metal density was not checked by the DRC deck. SRAM timing, power and IR
drop rest on typical-only views. The setup margin of 0.046 ns is thin. The
worst paths run from the hit registers through the widened ranker gates to
the read queue.
