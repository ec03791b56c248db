.. ===========================================================================
.. eco_trial_1.rst : stepping B patch on the placed base, before routing
.. ===========================================================================

=========================================
Stepping B trials on the placed base
=========================================

1 Method
========

Each trial applies the stepping B patch to the base revision's clock-tree
database with all base cells held (``make eco-trial``, four threads). The
patch's new cells are legalized with the base cells LOCKED, then sized and
buffered with all base cells and untouched nets dont_touch. Setup is read
at ss_100C_1v60 with placement parasitics and on global routes. Trials 1 to
3a routed the whole patched design globally once, at the end. From
trial 3b on, the trial (``flow/eco_trial.tcl``) routes the base globally
first, reads the base on those routes and routes only the touched nets
again, as the ECO on the routed database does.

The aim was setup met with 0.2 ns to spare on global routes, with at most
200 logic cells, so that repair fits inside the limit of 300 cells added or
moved.

2 Trials
========

Three forms of the patch were tried, on the successive base netlists of the
lookup loop rework (Lookup loop rework for stepping B, section 2). Setup is
the worst slack of the whole design, in ns. The figures are given in the
following table.

===== ====================================== ===== ======== ============ =============== ================ ============ ================
Trial Patch and base                         Added Replaced Base, placed Patched, placed Repaired, placed Base, global Repaired, global
===== ====================================== ===== ======== ============ =============== ================ ============ ================
1     nor2b a line on the tag compare's hits 32    0        +0.639       -4.974          not run          not run      -5.801
      (steps 1, 2)
2a    nor2b a line on the registered hits    89    0        +0.669       -0.642          +0.335           +0.57        -0.292
      (steps 1 to 4)
2b    as 2a, east region                     49    0        +0.382       -0.364          +0.382           +0.38        -0.121
3a    ranker gates widened by the hit (steps 119   64       +0.382       +0.060          +0.382           +0.38        +0.149
      1 to 4, east region)
3b    as 3a, on the final base (step 5)      140   61       +0.646       -0.549          +0.526           +0.252       -0.178
3c    as 3b, every pin on a flag patched,    156   63       +0.592       -0.714          +0.345           +0.092       -0.261
      SRAM input buffers in the base
===== ====================================== ===== ======== ============ =============== ================ ============ ================

Base figures on global routes come from the flow's global routing, which
repairs timing after it, except in 3b and 3c, where the trial routes the
base itself without repair. Two runs with the ranker's cells derated by 10%
and 15% in the flow's copy of the SDC, to leave the ranker paths a margin
for the patch, gave -0.154 and -0.321 ns on global routes with more overflow.
They were not kept.

3 Cause
=======

Trial 1 put the tag compare in front of the ranker. The per-line hits came
3.1 ns after the stage register's output, and an or4 took 1.75 ns more. The
ranker therefore started 5.4 ns late, as the worst path shows:

.. code-block:: text

   4.558 ^ u_fetch_unit.u_lookup_loop.stage[51]$_DFFE_PP_/Q
   9.418 v u_fetch_unit.u_lookup_loop.u_tag_compare._3358_/X (or4_1)
  10.618 ^ eco_rank_gate_18/Y (nor2b_1)
  19.871 v u_fetch_unit.u_read_sequencer.entry[508]$_DFFE_PP_/D   -4.974 slack

With the hits registered (trial 2), the patch's delay fell to one gate, and
the remaining loss came from the hit register. Its clock arrives 0.3 to
0.5 ns after the clocks of the ranker's other registers. Its output drives
the base's pin logic and the patch over long wires (0.05 to 0.09 pF, 1.1 to
1.2 ns from clock to output).

Widening the ranker's first gates (trial 3) removed the gate in front of
the ranker. In 3b the worst paths on global routes run from a hit register
through a widened gate and the ranker to the hit counters and the read
queue:

.. code-block:: text

   4.315 ^ u_fetch_unit.u_lookup_loop.line_hit[4]$_DFFE_PP0P_/CLK
   5.466 ^ u_fetch_unit.u_lookup_loop.line_hit[4]$_DFFE_PP0P_/Q   (0.052 pF)
   6.030 ^ u_fetch_unit.u_lookup_loop.u_candidate_ranker._1776__eco/Y (nand3b)
  11.219 v rebuffer14122/X   (ranker output)
  15.981 ^ u_fetch_unit.u_lookup_loop.event_hits[2]$_DFF_PP0_/D   -0.178 slack
   (capture clock 3.832 ns, CRPR 0.194 ns)

The patch costs 0.4 to 0.45 ns on these paths, against 0.25 ns that the
base leaves on global routes.

Trial 3c patches all logic pins on the replaceable flags, including those
of cells that timing repair had remapped under its own names. Trials 3a and
3b missed these (Stepping B ECO on the routed base, section 3). The base of
3c also buffers the SRAM inputs of long nets, and its global routes leave
the base only +0.092 ns.

4 Result
========

The aim is not met. The trial on the final base ends at -0.261 ns on global
routes with 156 cells added and 63 replaced, against +0.092 ns for the base
on the same routes. A second repair of the new cells on global routes
(trial 3b) reached +0.031 ns, but with 298 cells added, at the limit, so it
is not part of the trial. On the base netlist before step 5, trial 3a met
setup with +0.149 ns.

The ECO on the routed base database keeps the base's routes and repair. Its
first run, on the layout that preceded ``layout_route_4`` and with 73 gates
replaced and 155 cells added, read +0.441 ns after the ECO script's
extraction. That run was not kept. The global-route estimate of a fresh
route of the whole design is pessimistic by 0.3 to 0.7 ns on these paths.
Sign-off of the ECO's layout decides. The final ECO, ``eco_stepping_b_8``
on ``layout_route_4``, read -0.029 ns after its first extraction, and after
a second repair on the routed wires it read +0.046 ns at sign-off
(Stepping B ECO on the routed base, section 2).

5 Not checked
=============

Hold was read only on the trial's estimates (+0.040 ns at the fast corner
on global routes). No trial was routed in detail.
