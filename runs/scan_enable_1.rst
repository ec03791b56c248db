.. ===========================================================================
.. scan_enable_1.rst : scan_en arrival at the scan pins in shift mode
.. ===========================================================================

===================================
scan_en arrival at the scan pins
===================================

1 Cause
=======

Both sign-off modes hold ``scan_en`` by case analysis, at 0 in
``luma_inter_func.sdc`` and at 1 in ``luma_inter_shift.sdc``. No sign-off
run therefore times its transition to the SCE pins of the scan flops and
clock gates. The flow SDC frees ``scan_en`` and times it against ``clk``
with a maximum input delay of 0, while the comment in ``flow/views.mk``
stated that its timed use was the 50 ns shift mode.

2 Check
=======

``make scan-enable`` runs ``scripts/check_scan_enable.tcl`` in OpenROAD on
the routed DEF, the ss_100C_1v60 Liberty with the flow's SRAM views and the
layout's SPEF. It reads the shift constraints without the line that holds
``scan_en``, so the transition is timed at the shift mode's 50 ns period
with its 25 ns input budget from the mean ``clk`` arrival, a
``sky130_fd_sc_hd__buf_2`` driver, a 5% late derate, 0.375 ns setup
uncertainty and propagated clocks. The latest arrival and worst setup slack
of every SCE pin, rise and fall, are written to
``scan_enable_pins.txt``.

The check fails on negative slack, on a scan flop (``sdf*`` and ``sedf*``
cells) or clock gate (``sdlclkp`` cells) whose SCE pin ``scan_en`` does not
reach, on an SCE pin of any other cell, on a driver of the ``scan_en`` tree
without parasitics, on a shift SDC that does not hold ``scan_en`` at 1, and
on a warning while reading the inputs. The scan flops are 15,675 ``sdf*``
cells and 22 ``sedfxtp`` cells, the 15,697 of the integration notes.

``make scan-enable-bad`` opens the first SCE pin in the DEF's nets, which is
a clock gate's, and requires the check to fail on it. ``own-checks`` runs
both targets, and ``own-checks-stepping-b`` runs ``scan-enable`` on the
stepping B layout.

3 Results
=========

The layouts are those that the release run ``release_3`` built from commit
``451dc91``. Each run took about 1 min on four threads. The figures are
given in the following table, with times from the ``clk`` edge at the
block's pin.

=============================== ================== ========================
Figure                          Before             After, base and
                                                   stepping B
=============================== ================== ========================
Shift transition of ``scan_en`` not timed          timed to 15,697 scan
                                                   flops and 270 clock
                                                   gates
``scan_en`` at its pin          --                 29.617 ns, 29.619 ns
Latest arrival at an SCE pin    --                 38.704 ns, 38.704 ns
Worst setup slack               --                 +14.607 ns, +14.607 ns
Worst slack at a clock gate     --                 +15.230 ns, +15.230 ns
=============================== ================== ========================

The tree of ``scan_en`` takes 9.09 ns from the pin to the latest SCE pin.
The worst path ends at a flop of the neighbour store, whose ``clk`` arrives
at 4.192 ns in the base, 0.425 ns before the mean. The base run reported the
following lines.

.. code-block:: text

   clk period              50.000 ns
   scan_en at its port     29.617 ns
   latest arrival          38.704 ns  u_neighbor_unit.u_store.g_entry[35].value[54]$_DFF_P_/SCE
   worst setup slack      +14.607 ns  u_neighbor_unit.u_store.g_entry[35].value[35]$_DFF_P_/SCE
   PASS  scan_en: 15697 scan flop and 270 clock gate SCE pins, worst slack +14.607 ns, latest arrival 38.704 ns

The bad input failed as follows.

.. code-block:: text

   FAIL  scan_en: scan_en reaches 269 of 270 clock gate SCE pins, not u_neighbor_unit.u_above_l0.u_write_gate.u_cell/SCE
   FAIL  scan_en: 15697 scan flop and 269 clock gate SCE pins, worst slack +14.607 ns, latest arrival 38.704 ns

4 Not checked
=============

The check covers setup at ss_100C_1v60 only. Hold of the ``scan_en``
transition and the other corners are not checked. The bad input was run on
the base layout only. The whole ``own-checks`` and ``own-checks-stepping-b``
targets were not run, only the new targets in them.
