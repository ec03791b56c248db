.. ===========================================================================
.. signoff_6.rst : recorded whole sign-off run of the release 1.1 base
.. ===========================================================================

===================================================
Recorded whole sign-off run of the release 1.1 base
===================================================

1 Run
=====

The sign-off command ran whole and recorded its figures
(``signoff run signoff/luma_inter.toml --record``, 31 min) on layout
``int8`` of commit ``2b7c145``. This layout holds the 270 clock gates of
release 1.1, the scan chains stitched by clock net, placement at local
density 0.65, the input hold padding for an ideal edge, and the flow
settings of Power and area recovery for release 1.1 (section 3). Both modes
were timed at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with extracted
parasitics and 5% OCV. The last lines of the report are the following.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS luma_inter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier whole run on layout ``int6`` stopped at the ``rtl`` check, whose
RTL reader could not map two memories of the gated RTL (Power and area
recovery for release 1.1, section 6). It was stopped there, and its figures
were not recorded.

2 Results
=========

The verdicts and main figures are given in the following table.

=============== ======= ======================================================
Check           Verdict Figures and notes
=============== ======= ======================================================
size            pass    45,478 logic cells (45,953 after synthesis), 15,697
                        registers
bench, goals    pass    list cycles 30 (at most 30), hit latency 23 (at most
                        24), power 85.709 mW (at most 119.0), standard-cell
                        area 779,794 um2 (at most 785,000)
coverage        pass    lines 99.9%, branches 99.5%
mutants         pass    28 of 30 (93.3%, one set aside), control 18 of 20
                        (90%)
equiv, rtl      pass    rtl: 232 of 232 outputs and 15,596 of 15,716
                        registers' next states proved, no difference in 64
                        random runs of 20,000 cycles
gatesim         pass    22 of 22 items
slack           pass    setup +0.363 ns (func, ss_100C_1v60), +5.054 ns
                        (shift); hold +0.119 ns (ff_n40C_1v95, both modes)
clocks          pass    port register skew 0.262 ns (at most 0.5), clock
                        slew 137.5 ps (at most 150)
electrical      pass
power           pass    85.71 mW on the workload run at tt_025C_1v80, an
                        estimate for the SRAMs
ir              pass    0.33% (5.9 mV) on VDD, 0.32% on VSS
routing         pass    0 violations, 4.74 m of wire, no net above met4
antenna, drc,   pass    236 KLayout rules, density not checked; LVS with 0
lvs                     opens and 0 shorts
=============== ======= ======================================================

3 Not checked
=============

Metal density was not checked by the DRC deck. SRAM timing, power and IR
drop rest on typical-only views. The run was not made from a clean
checkout and is not the release run.
