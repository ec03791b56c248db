.. ===========================================================================
.. signoff_2.rst : recorded whole sign-off run of the base revision
.. ===========================================================================

================================================
Recorded whole sign-off run of the base revision
================================================

1 Run
=====

The sign-off command ran whole and recorded its figures
(``signoff run signoff/luma_inter.toml --record``) on layout
``layout_route_3``, the base revision with gated scan outputs (netlist of
commit ``a443050``). Both modes (``func``, ``shift``) were timed at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with extracted parasitics and
5% OCV. The run took 69 min 19 s, and the testbench and the configuration
were not changed during it. The last lines of the report are the
following.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4143 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS luma_inter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Results
=========

The verdicts and main figures are given in the following table.

=============== ======= ======================================================
Check           Verdict Figures and notes
=============== ======= ======================================================
lock, design    pass
size            pass    44,204 logic cells, buffers and ties aside
structure       pass    8 constant outputs and 30 unread inputs, each listed
                        with its reason
bench, goals    pass    list cycles 30 (at most 30), hit latency 23 (at most
                        24)
coverage        pass    lines 99.9% (1,240 of 1,241), branches 99.6% (456 of
                        458)
mutants         pass    29 of 30, control 18 of 20
crossings       pass    shift mode not searched
equiv, rtl      pass    rtl: 120 of 47,798 compare points rest on 20,000
                        random cycles, scan outputs not compared
gatesim         pass    22 of 22 items
slack           pass    see section 3
clocks          pass    port register skew 0.157 ns at ss (limit 0.5 ns),
                        clock slew 130 ps at tt (limit 150 ps)
electrical      pass    164 SRAM address pins held to the SDC's 0.75 ns
power           pass    127.7 mW on the workload run at tt_025C_1v80, an
                        estimate for the SRAMs
ir              pass    0.034% (0.613 mV) on VDD, 0.032% on VSS, fed over the
                        65 met5 pin shapes of each rail
grid, macros    pass
placement       pass
routing         pass    0 violations, 0 opens, no net above met4, 4.65 m of
                        wire
antenna         pass
parasitics      pass
corners, sdc    pass
constrained     pass    rst_n and reg_rst_n timed by set_max_delay alone
exceptions      pass
lvs             pass    SRAMs compared at their pins
drc             pass    the kit's deck, 236 rules, no marker, density not
                        checked
record          n/a     first recorded run, 15 figures in runs/signoff.csv
=============== ======= ======================================================

3 Slack
=======

The worst slack of each mode and corner is given in the following table.

=============== ============ ============ =====================================
Mode, corner    Setup        Hold         Worst setup path
=============== ============ ============ =====================================
func, ss        +0.685 ns    +0.465 ns    lookup loop ``pointer[6]`` to
                                          ``pins[7]``
func, tt        +3.290 ns    +0.202 ns    ``fabric_req_ready`` to the miss
                                          queue count
func, ff        +4.059 ns    +0.097 ns    ``fabric_rsp_data[70]`` to the fill
                                          writer
shift, ss       +3.957 ns    +0.465 ns    register block held address to held
                                          read data
shift, ff       +9.446 ns    +0.097 ns
=============== ============ ============ =====================================

The worst hold path at ff_n40C_1v95 runs from ``reg_addr[6]`` to the held
address register of the register block, in both modes.

4 Not checked
=============

Metal density was not checked by the DRC deck, and no density fill is
inserted. SRAM timing, power and IR drop are estimates, because they rest
on typical-only views and the stated macro power. The IR drop is fed over
all met5 pin shapes of each rail, not over the real supply points of the
decoder. The crossing check takes the reset scheme of the shift mode on its
reason alone. The project's own checks on this layout are recorded in
``layout_route_3``.
