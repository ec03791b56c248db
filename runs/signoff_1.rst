.. ===========================================================================
.. signoff_1.rst : first whole sign-off run of the base revision
.. ===========================================================================

=============================================
First whole sign-off run of the base revision
=============================================

1 Run
=====

The sign-off command ran whole (``signoff run signoff/luma_inter.toml``) on
the routed base revision of layout run ``layout_route_2`` (netlist of
commit ``a443050``). Both modes (``func``, ``shift``) were timed at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with extracted parasitics and
5% OCV. The run ended SIGNOFF FAIL after 4,162 s, with 24 checks passed and
``mutants``, ``gatesim``, ``structure``, ``power``, ``ir`` and ``record``
failed.

The testbench was changed while this run was under way. The checks that
build the testbench late in the run (``gatesim``, ``power``, ``ir``)
therefore stopped on a testbench that did not compile, and ``mutants`` drew
its mutants from an earlier testbench. The checks ``gatesim``, ``power``
and ``ir`` were run again on the finished testbench, together with
``structure`` once its allowances were written (``signoff run --only
structure,gatesim,power,ir,goals --out build/signoff_rerun``). The CI
groups (lock, design, bench, mutants) were run on a clean checkout.

2 Results
=========

The results are given in the following table.

=============== ================= ============================================
Check           Verdict           Figures and notes
=============== ================= ============================================
lock, design    pass
goals           pass              bench_list_cycles 30, hit latency 23
size            pass              44,230 cells by its count, against
                                  1.5 x 76,000
structure       pass (rerun)      8 constant outputs and 30 unread inputs
                                  listed, each with its reason
bench           pass              list cycles 30, hit latency 23
coverage        pass              lines 99.9%, branches 99.6% (finished
                                  testbench)
equiv, rtl      pass              rtl: 120 of 47,798 compare points rest on
                                  20,000 random cycles
crossings       pass              shift mode not searched
gatesim         pass (rerun)      22 of 22 items
mutants         fail, then pass   25 of 30 in this run, then 29 of 30 and
                                  18 of 20 with the finished testbench in CI
power           pass (rerun)      127.5 mW, of which the SRAMs 69.7 mW (an
                                  estimate from typical views and the stated
                                  macro power)
ir              pass (rerun)      0.034% (0.61 mV), fed over the 65 met5 pin
                                  shapes of each rail
grid, macros    pass
placement       pass
routing         pass              0 router violations
antenna         pass
parasitics      pass
slack           pass              setup +0.83 ns (func, ss) and +4.47 ns
                                  (shift, ss), hold +0.086 ns (ff, both
                                  modes)
clocks          pass              port registers within 2% of the period
electrical      pass              164 SRAM address pins held to 0.75 ns
corners, sdc    pass
constrained     pass              rst_n and reg_rst_n timed by
                                  set_max_delay alone
exceptions      pass
lvs             pass              SRAMs compared at their pins
drc             pass              the kit's deck, no marker
record          fail              no earlier recorded run to compare with
=============== ================= ============================================

3 Open items
============

``record`` failed because no run had been recorded yet. The next whole
run, on one unchanged testbench, is to give every verdict in a single
report and be recorded with ``--record``.

The project's reset X check finds ``scan_out`` unknown after reset in the
functional mode on the final netlist (Scan shift and reset X checks, base
revision). The scan stitch must mend this.
