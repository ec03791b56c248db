.. ===========================================================================
.. layout_route_1.rst : first routed design and the scan_mode nets
.. ===========================================================================

==============================================
First routed design and the scan_mode nets
==============================================

1 Run
=====

The first run to GDS took the netlist of ``make synth`` at commit
``a443050``, the clock tree of ``layout_cts_2`` and the routing settings of
the base revision. Its flow SDC left scan_en free and held scan_mode at 0.
Global routing left no edge short of tracks, and detailed routing ended
with no violation. The flow's final report gave +0.63 ns of setup slack and
+0.09 ns of hold slack.

The slack and electrical groups of sign-off were run once on this design.
Their verdict lines are given below, shortened.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 168 pins over; worst
           u_fetch_unit.gen_bank[5].u_bank.u_macro/addr0[7] 0.5973 ns (at most 0.04)
         (the same in shift mode and at tt_025C_1v80 and ff_n40C_1v95)
   PASS  slack        45 of 45 items passed
   figures: period_ns=12.5 setup_slack_ns=0.79259 hold_slack_ns=0.09318

Of the 168 pins over at ss_100C_1v60, 164 are SRAM address pins against
the kit's limit of 0.04 ns, which no cell meets. The worst of them has
0.60 ns, within the 0.75 ns that the SDC sets for them. The other four are
the output of the scan_mode inverter (``_35226_``) and its three loads, at
0.88 ns in both modes.

2 Cause
=======

The flow held scan_mode constant by case analysis, and repair leaves a
constant net alone. The inv_2 behind the scan_mode pin on the south edge
therefore drove its loads near the west edge unbuffered. Sign-off measures
the slew of that net in both modes, although the net is constant in each.

3 Fix
=====

The flow copy of the SDC now leaves scan_mode free and makes all paths
from it false (``layout_grt_1`` gives the reason). Repair then sizes its
nets like any other.

4 Results
=========

The slew counts come from sign-off for ``layout_route_1`` and, for
``layout_route_2``, from a check under the functional SDC with the flow's
extraction. Both runs are compared at ss_100C_1v60 in the following table.

=============================== ================= =================
Figure                          layout_route_1    layout_route_2
=============================== ================= =================
Pins over 0.75 ns, SRAMs aside  4                 0
Setup slack (flow's report)     +0.63 ns          +0.72 ns
Hold slack (flow's report)      +0.09 ns          +0.11 ns
Router violations               0                 0
=============================== ================= =================

5 Open items
============

The SRAM address pins stay over the kit's limit of 0.04 ns. The
configuration of sign-off must list them as macro pins held to the SDC's
limit.
