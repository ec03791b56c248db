.. ===========================================================================
.. eco_stepping_b_2.rst : stepping B netlist patch and its layout
.. ===========================================================================

========================================
Stepping B netlist patch and its layout
========================================

1 Design
========

The patch is cut at internal nets of the routed base netlist instead of
copying the resynthesized cones of ``eco_stepping_b_1``. A net of the lookup
loop is found by its values on 4,096 biased random states of the loop
registers, against a model of the loop (``scripts/eco_patch.py``). Each
lookup-candidate term of the victim, pointer and slot logic (lookup L takes
candidate i, ANDed with the line bit or slot bit of candidate i) sits in one
input group of one gate and is rewired in place.

The patch adds the following logic.

- A hit test of each line (any lookup hits it) and, through a 32 to 1
  multiplexer on the candidate slot, the hit bit of each candidate.
- The victim select block (``eco/stepping_b_select.sv``), synthesized on
  its own for area. It holds the survivors and their ranks, the candidate
  of each lookup 0 to 2, the candidate terms of lookup 3, the candidates of
  miss orders 1 and 2, and the wait (more misses than survivors).
- One line multiplexer per line and lookup 0 to 2, which selects the line
  bit of the lookup's candidate. The terms of one candidate index take it
  in each gate that holds them. The other terms of the lookup are fed a
  signal and its complement, so that they are never true.
- The selects of lookup 3, which already reads all four candidates, are
  rewired to the new candidate terms.
- Request multiplexers, which give each miss order the slot of its
  candidate, for the miss queue and for the slots of lookups 0 to 2. A
  missing candidate of order 1 or 2 selects a tied-low input, so that a slot
  of a lookup without a victim reads 0, as in the stepping B RTL.
- The taken inputs of the replay logic are tied off, since the event
  counters share its partial terms, and the base wait nets are driven anew.

2 Netlist patch
===============

Dead cells of the old selects and replay roots are swept. The cells that
the patch adds and removes are given in the following table.

=================================== ========
Group                               Cells
=================================== ========
Line multiplexers (mux4)            96
Inverters of polarity               48
Candidate hit multiplexers          44
Victim select block                 43
Line hit (nor4)                     32
Request multiplexers                15
Buffers of wide selects             10
Wait drivers                        2
Tie cells                           2
Added, total                        292
Removed (dead)                      61
Base pins rewired                   551
=================================== ========

In simulation the patched netlist agrees with the stepping B netlist on all
17,205 compare points, on 4,096 fresh biased states and on 4,096 states of
the cone check's patterns (``make eco-patch``).

3 Equivalence
=============

``make equivalence-eco-patch`` compares the patched netlist with the
stepping B RTL in the job of the placed netlist (scan outputs taken off,
scan_en held at 0), with the stages of both syntheses as hints. Only exit
code 0 passes. The runs are given in the following table.

=================================== ========= ======================================
Run                                 Wall time Result
=================================== ========= ======================================
Patch, stepping B stages as hints   25 min    stopped to change the hints
Patch, both stages as hints         17 min    exit 2, one point open, no difference
Patch, rst_n and reg_rst_n named    32 min    exit 2, the same point open
Line-OR hit test variant (332)      17 min    exit 2, the same point open
=================================== ========= ======================================

The reset runs named both resets with four reset cycles, as the verdict of
the second run proposed. The variant builds the candidate hit bits as an OR
over the candidate's lines, as the RTL does, at 40 cells more than the
limit allows.

The one open compare point of each finished run is the next state of
``u_lookup_loop.event_misses[1]``, a cone of about 22,000 gates over 715
inputs and registers. The check reports it first of the points that read
the wait. The point was traced back as the reference article "When
Equivalence Fails" (sections Step 2 and Step 3) describes, and no
difference was found. The search found no run in which the designs part.
The cone holds the tag compare, the ranker and the victim select, and the
patch and the RTL build the select differently.

The hit test was the first suspect, because the patch reads the line hit at
the candidate's slot. This equals the RTL's OR over the candidate's lines
only because a candidate is one line at most. The variant that builds it as
the RTL does left the same point open. The cause is therefore the size of
the cone with the rest of the select, not the hit test alone.

4 Layout
========

``make eco`` runs ``flow/eco_stepping_b.tcl`` on the routed base database
with four threads. The script applies the change list of the patch script
and removes the fillers. Detailed placement puts the new cells at the
middle of the cells they connect to, with all base cells LOCKED. The router
then reroutes the nets whose pins changed, together with each signal net
that has a pin within 10 um of a new cell, because the patch lands in the
densest part of the lookup loop. A first try that rerouted only the nets
whose pins changed left 12,587 routing violations, because the old wires
left the new ones no room. The router is called again while violations are
left. Antennas are then repaired, the fillers are placed again and the
design is extracted.

Flow figures come from the run's extraction. Sign-off figures come from
``signoff run signoff/luma_inter_eco.toml --only
frozen,placement,routing,antenna,slack,electrical,goals`` (``signoff_eco_1``).
The figures are given in the following table.

=================================== ===================================
Figure                              Value
=================================== ===================================
Cells added                         292, none moved (base cells LOCKED)
Cells removed                       61 dead gates
Fillers                             all removed, 433,114 placed again
Nets rerouted                       3,345
Routing violations                  0, after four router calls
Antenna violations                  0
Setup slack, flow (ss)              -22.03 ns, TNS -46,292 ns
Hold slack, flow                    +0.100 ns
Run time of ``make eco``            33 min 34 s, four threads
Sign-off frozen                     pass, 61 removed cells excepted
Sign-off placement, antenna         pass
Sign-off setup (func)               -21.738 ns (ss), -4.309 ns (tt)
Sign-off hold                       +0.097 ns (shift, ff)
Sign-off electrical                 fail, 1,039 slew, 67 cap pins (ss)
Sign-off routing                    pass, 6 of 6
Sign-off goal eco_cells             292 (at most 300), pass
=================================== ===================================

The goals check also reports the two bench goals of the limits as errors,
because their figures come from the bench check, which a partial run leaves
out. Hold and routing met their targets. Setup and the slews of the select
block's wide nets did not (section 5).

5 Timing
========

The patch puts the survivor select in series with the candidate slots,
which the ranker delivers late. The worst setup path of the layout runs
from the replacement pointer through the ranker to a candidate slot (about
11 ns after the clock edge). It continues through the hit multiplexer, the
select block and the candidate terms of lookup 3 to the replaceable flags
and the line tags. The select block was synthesized for area and drives its
wide nets with small cells (a nor4_1 with 12 loads takes 6.5 ns), and the
path ends 21 ns late.

Sizing the new cells alone cannot close the path, because the slot arrives
late. The synthesis trial (``stepping_b_trial``) shows that even the
resynthesized loop, restructured and upsized at a cost of 850 cells, adds
0.75 ns to the loop's latest path. That is more than the +0.69 ns of setup
slack of the base layout. Stepping B at 80 MHz therefore needs either more
than the 300 cells of the ECO limit, in the loop's own logic, or a relaxed
clock for the stepping B revision.

6 What is left
==============

- The equivalence proof. Both netlists agree with the stepping B netlist in
  simulation, and no run found a difference, but the equivalence checker
  left the wait's cone open. A check of the lookup loop at its own level,
  with the loop kept as a module in both designs, or hints that pair the tag
  compare and ranker nets of the two designs, would shrink the open cone.
- Setup timing (section 5), which decides whether stepping B can be an ECO
  at all at 80 MHz.
- ``make equivalence-eco`` on the ECO's final netlist ended as the patch
  check did, with exit 2 after 13 min, the same open point and no
  difference. ``make equivalence-eco-bad`` was not run again, so it has
  still not been seen to fail as it must.
- The whole sign-off of the ECO, which was not run. The top-level testbench
  passes all eleven runs on the stepping B RTL in the simulator, each with
  the stepping B victim rule. It was not run on the ECO's netlist.
