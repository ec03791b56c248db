.. ===========================================================================
.. signoff_5.rst : recorded whole sign-off run of the reworked base
.. ===========================================================================

==================================================
Recorded whole sign-off run of the reworked base
==================================================

1 Run
=====

The sign-off command ran whole and recorded its figures
(``signoff run signoff/luma_inter.toml --record``, 59 min) on layout
``layout_route_4``. This layout contains the reworked lookup loop (Lookup
loop rework for stepping B), the east region and the SRAM input buffers
before global routing. Its wires over 800 um are buffered, slew and load
are repaired with a 20% margin, and the padding of the tie cells is kept in
routing. Both modes were timed at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 with extracted parasitics and 5% OCV. The last lines of the
report are the following.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS luma_inter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two whole runs on earlier layouts of the rework failed. The first failed on
an antenna ratio at an SRAM pin and on the mutants (Whole sign-off run of
the reworked base revision). The second failed on four slew pins and on
the same mutants. Both causes are fixed in this layout and testbench.

2 Results
=========

The verdicts and main figures are given in the following table.

=============== ======= ======================================================
Check           Verdict Figures and notes
=============== ======= ======================================================
size            pass    46,019 logic cells, 15,697 registers
bench, goals    pass    list cycles 30 (at most 30), hit latency 23 (at most
                        24)
coverage        pass    lines 99.9%, branches 99.6%
mutants         pass    28 of 30 (93.3%), control 18 of 20 (90%). The
                        survivors are the ranker's count ahead at entry 50,
                        the neighbour unit's idle term and two field builder
                        write enables.
equiv, rtl      pass    rtl: 120 of 47,894 compare points rest on 20,000
                        random cycles, scan outputs not compared
gatesim         pass    22 of 22 items
slack           pass    see section 3
clocks          pass    port register skew 0.232 ns, clock slew 101 ps
electrical      pass    164 SRAM pins held to the SDC's limits
power           pass    129.5 mW on the workload run at tt_025C_1v80, an
                        estimate for the SRAMs
ir              pass    0.45% (8.2 mV), fed at the met5 strap ends
routing         pass    0 violations, 4.75 m of wire, no net above met4
antenna         pass
lvs             pass    SRAMs compared at their pins
drc             pass    the kit's deck, no marker, density not checked
=============== ======= ======================================================

3 Slack
=======

The worst slack of each mode and corner is given in the following table.

=============== ============ ============
Mode, corner    Setup        Hold
=============== ============ ============
func, ss        +0.294 ns    +0.281 ns
func, tt        +2.973 ns    +0.140 ns
func, ff        +3.807 ns    +0.075 ns
shift, ss       +4.479 ns    +0.281 ns
shift, tt       +8.489 ns    +0.140 ns
shift, ff       +9.877 ns    +0.075 ns
=============== ============ ============

Hold slack at ff_n40C_1v95 is +0.075 ns, against +0.097 ns in the base
revision before the rework.

4 Not checked
=============

Metal density was not checked by the DRC deck, and no density fill is
inserted. SRAM timing, power and IR drop are estimates, because they rest
on typical-only views and the stated macro power. The project's own checks
on this layout pass (``make own-checks``).
