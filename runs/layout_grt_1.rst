.. ===========================================================================
.. layout_grt_1.rst : scan_mode in the flow constraints
.. ===========================================================================

==================================
scan_mode in the flow constraints
==================================

1 Design
========

The flow reads a run-time copy of the functional SDC. In this run both
scan_en and scan_mode were left free in that copy, so that repair would
buffer their nets. Sign-off's two modes hold them at different values. The
run went through global routing with the settings of ``layout_cts_2``, on
the netlist of ``make synth`` at commit ``a443050``.

2 Worst path
============

Setup failed on one path class after the repair at global routing. The path
is given in the following table at ss_100C_1v60.

====================================== ================================= ==========
Path                                   Budget                            Slack (ns)
====================================== ================================= ==========
``scan_mode`` to ``fabric_rsp_ready``  6.25 ns input and 6.80 ns output  -3.52
                                       delay in a 12.5 ns cycle
====================================== ================================= ==========

The path runs from the port through scan_mode's inverter, the select of the
mux before ``fabric_rsp_ready`` and the output buffer, 2.23 ns in all. The
two port delays alone take 13.05 ns of the 12.5 ns cycle, so no repair can
meet the path. Neither sign-off mode times it, since both hold scan_mode
constant.

3 Decision
==========

The flow copy held scan_mode at 0 again, which gave +0.57 ns of setup slack
at global routing on the next run. ``layout_route_1`` later showed that
scan_mode's nets then go unrepaired. The copy now leaves scan_mode free and
sets its paths false.
