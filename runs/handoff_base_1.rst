.. ===========================================================================
.. handoff_base_1.rst : hand-off views of the routed base revision
.. ===========================================================================

=========================================
Hand-off views of the routed base revision
=========================================

1 Run
=====

``make handoff`` wrote the views of layout ``layout_route_3`` to
``build/handoff/base/`` in 5 min 46 s on four threads. The abstract and the
netlist come from the final database. The parasitics of each corner were
extracted from the final DEF, and the timing model of each corner was
written in a session of its own from a copy of the functional SDC without
its input driving cell.

2 Extraction
============

The first trial extracted the parasitics in the same session as the timing
model, with the layout tool's own extractor. The worst setup path, from the
replacement pointer to a pin count of the lookup loop, then had 0.35 ns of
slack at ss_100C_1v60, where sign-off gives 0.69 ns on the same layout. The
nets of that path carried about 7% more capacitance than in sign-off's
extraction (9.1 fF against 8.5 fF on the pointer flop's output). The same
timing session reading sign-off's own SPEF gave +0.68 ns, so the difference
lies in the extraction alone. The views therefore take their parasitics from
OpenROAD's extractor, with the kit's rules of each RC corner and the kit's
typical cut resistances, and the timing session then reports +0.68 ns.

3 Results
=========

The worst slacks in each view's own session, under the functional SDC
without the input driving cell, are given in the following table.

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
so that path is faster here than in sign-off, which gives +0.097 ns of hold
at ff_n40C_1v95 with the driving cell. The timing model states the hold
requirement at the pin, and the top level adds its own driver. The view
check passed on every file (``VIEWS PASS``), and failed as intended on a
fast view that holds the slow delays and on an abstract without the
``pred_last`` pin.

4 Not checked
=============

The timing models were not compared with flat timing at a top level, since
the block has no top level in this repository. The views hold the
functional mode only. The shift mode is given by its SDC.
