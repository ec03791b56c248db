.. ===========================================================================
.. handoff_base_1.rst : hand-off views of the routed base revision
.. ===========================================================================

==========================================
Hand-off views of the routed base revision
==========================================

1 Run
=====

``make handoff`` wrote the views of layout ``layout_route_3`` to
``build/handoff/base/`` in 5 min 46 s on four threads. The abstract and the
netlist come from the final database. The parasitics of each corner were
extracted from the final DEF. The timing model of each corner was written
in a separate session, from a copy of the functional SDC without its input
driving cell.

2 Extraction
============

The first trial extracted the parasitics in the same session as the timing
model, with the layout tool's extractor. The worst setup path, from the
replacement pointer to a pin count of the lookup loop, then had 0.35 ns of
slack at ss_100C_1v60, where sign-off gives 0.69 ns on the same layout. The
nets of that path carried about 7% more capacitance than in sign-off's
extraction (9.1 fF against 8.5 fF on the pointer flop's output). The same
timing session gave +0.68 ns when it read sign-off's SPEF, so the difference
lies in the extraction alone. The views therefore take their parasitics
from OpenROAD's extractor, with the PDK's rules of each RC corner and its
typical cut resistances. The timing session then reports +0.68 ns.

3 Results
=========

The worst slacks in each view's session, under the functional SDC without
the input driving cell, are given in the following table.

=============== ============ ============ ========== ================
Corner          RC rules     Setup slack  Hold slack pred_valid clock
                                                     to output, max
=============== ============ ============ ========== ================
ss_100C_1v60    maximum      +0.68 ns     +0.28 ns   9.57 ns
tt_025C_1v80    nominal      +3.13 ns     +0.10 ns   4.35 ns
ff_n40C_1v95    minimum      +3.97 ns     +0.04 ns   3.17 ns
=============== ============ ============ ========== ================

The clock-to-output figure is the largest entry of the model's tables,
which reach an output load of 1.69 pF. The worst hold endpoint at
ff_n40C_1v95 and tt_025C_1v80 is a flop of the fill writer
(``beat_data[44]``) that captures ``fabric_rsp_data`` straight from its
port. Without the input driving cell the port switches with an ideal edge,
so that path is faster here than in sign-off. Sign-off gives +0.097 ns of
hold at ff_n40C_1v95 with the driving cell. The timing model states the
hold requirement at the pin, and the top level adds its own driver.

The view check passed on all files (``VIEWS PASS``). It failed as intended
on a fast view that holds the slow delays and on an abstract without the
``pred_last`` pin.

4 Standalone constraints
========================

The views of this run carried the SDC files of the two modes, which source
the sign-off helper for port budgets from its installed path. They also
carried a functional copy for each corner, which the layout tool wrote from
its reading of that helper. That reading picked other reference registers
than sign-off's timer. For ``clk`` at ss_100C_1v60, for example, it picked
``g_entry[63].value[12]`` of the edge array, where sign-off uses
``g_entry[57].value[25]``.

The hand-off now writes a standalone SDC for each mode and corner. OpenROAD
reads the mode's SDC as sign-off does, in one session for each mode and
corner, and writes it out with ``write_sdc``. A fresh session then reads
the written file alone on the hand-off netlist. The timing models are
written from the functional file of their corner.

The views were written again on the same layout, from copies of its final
database and files, into ``build/handoff_try/base/`` in 19 min 38 s. Both
sessions of each file gave the same worst slacks and the same ``write_sdc``
output, and neither printed a warning while reading. The results of the
constraint step are given in the following table.

======= ============== ============ ========== ===========================
Mode    Corner         Setup slack  Hold slack Reference register of clk
======= ============== ============ ========== ===========================
func    ss_100C_1v60   +0.6852 ns   +0.4654 ns ``g_entry[57].value[25]``
func    tt_025C_1v80   +3.2901 ns   +0.2015 ns ``g_entry[58].value[8]``
func    ff_n40C_1v95   +4.0590 ns   +0.0968 ns ``g_entry[58].value[46]``
shift   ss_100C_1v60   +3.9573 ns   +0.4654 ns ``g_entry[57].value[25]``
shift   tt_025C_1v80   +7.8554 ns   +0.2015 ns ``g_entry[58].value[8]``
shift   ff_n40C_1v95   +9.4456 ns   +0.0968 ns ``g_entry[58].value[46]``
======= ============== ============ ========== ===========================

The files of one mode differ between corners only in the reference pins of
the 1,010 port delays, and each corner therefore keeps its own file. Each
file matches, line for line, the constraints that the recorded sign-off run
read for that mode and corner, once numbers are rounded to four places,
loads are stated in pF and the SRAM library names are replaced by ``*``.
The timing models are unchanged, byte for byte. The session of the
ff_n40C_1v95 model reports +3.95 ns of setup, where it gave +3.97 ns with
the layout tool's reference register.

The view check passed. Besides the two earlier cases, ``make handoff-bad``
saw it fail on the shift SDC as it was delivered before, which sources
``/opt/signoff/sdc.tcl``.

5 Not checked
=============

The timing models were not compared with flat timing at a top level, since
the block has no top level in this repository. The views hold the
functional mode only. The shift mode is given by its SDC.
