.. ===========================================================================
.. signoff_eco_3.rst : recorded whole sign-off run of stepping B, release 1.1
.. ===========================================================================

=========================================================
Recorded whole sign-off run of stepping B on the 1.1 base
=========================================================

1 Run
=====

The sign-off command ran whole on stepping B and recorded its figures
(``signoff run signoff/luma_inter_eco.toml --record``, 34 min). The ECO's
layout ``eco_stepping_b_9`` was made by ``make eco`` on the routed release
1.1 base ``int8`` of commit ``2b7c145``, with the frozen check's exceptions
of commit ``cb222bb``. The patch replaced 69 ranker gates with wider ones,
and repair on placement and on the routed wires brought the added cells to
163. The router was clean at its first call. The same ECO run with six and
with ten threads gave the same DEF. The last lines of the report are the
following.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS luma_inter_eco: 30 passed; not applicable: rebuilt, levels, faults, record

2 Results
=========

The verdicts and main figures are given in the following table.

=============== ======= ======================================================
Check           Verdict Figures and notes
=============== ======= ======================================================
frozen          pass    ports, clock tree, placement, pins, pin order and
                        outline unchanged; every listed exception matches a
                        change
goals           pass    163 cells added or moved (at most 300), power
                        85.464 mW (at most 119.0), setup +0.120 ns (at least
                        +0.10), list cycles 30, hit latency 23
bench           pass    15 of 15, the stepping B runs included
coverage        pass    lines 99.5%, branches 98.6%
mutants         pass    26 of 30 (86.7%), control 18 of 20 (90%)
equiv, rtl      pass
slack           pass    setup +0.120 ns (func, ss_100C_1v60), +5.055 ns
                        (shift); hold +0.119 ns (ff_n40C_1v95)
clocks          pass    port register skew 0.262 ns, clock slew 142.3 ps
power, ir       pass    85.46 mW; 0.33% (5.9 mV)
routing         pass    0 violations, 4.75 m of wire, no net above met4
drc, lvs,       pass    236 KLayout rules, density not checked
antenna
=============== ======= ======================================================

The project's own checks of the layout passed (``make
own-checks-stepping-b``: floorplan, scan shift through 16 chains, reset X on
the netlist). The ECO's netlist was proven equal to the stepping B RTL
(``make equivalence-eco``, exit 0, 38 s), and its bad input with one hit
inverter tied low failed with exit 2, naming that inverter among the
suspects (``make equivalence-eco-bad``). The hand-off views were built and
checked, and their input hold check passed by +0.191 ns in both modes.

3 Not checked
=============

Metal density was not checked by the DRC deck. SRAM timing, power and IR
drop rest on typical-only views. The run was not made from a clean
checkout and is not the release run.
