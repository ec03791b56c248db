.. ===========================================================================
.. eco_stepping_b_1.rst : first stepping B ECO attempt on the routed base
.. ===========================================================================

==========================================
First stepping B ECO on the routed base
==========================================

1 Design
========

Stepping B changes the victim choice of the lookup loop (interface
specification, section 8.3). The ECO must copy only the changed logic into
the routed base revision, with the macros, the clock tree and all other
cells left in place, and may add or move at most 300 cells. This run
measured the changed cones against the routed base netlist before any
layout step. The ECO itself was not laid out, because no patch within the
limit was found.

The stepping B RTL copy was synthesized with the base script
(``make stepping-b-synth``, four threads, 44 s). The cone check
(``make eco-cones``, run by ``make eco``) simulates the routed base netlist
and the stepping B netlist on 2,048 random patterns, with all registers,
macro outputs and inputs free and scan held off, and matches registers by
name. With uniform register values a tag matches once in 2^18 lookups. The
line tags are therefore copied from the stage's lines, mostly on the low
lines, where the candidates lie. Otherwise no pattern would reach a hit
candidate, and the two revisions would look equal.

2 Results
=========

The figures of the runs are given in the following table.

=================================== ===================================
Figure                              Value
=================================== ===================================
Stepping B netlist cells            45,536 (base 44,240)
Compare points                      17,205
Changed compare points              1,641
Patch cone of the stepping B cells  2,715 cells, limit 300
Cone check, stepping B netlist      fail (exit 1), as the limit asks
Cone check, base netlist twice      exit 2, no compare point changed
``equivalence-eco-bad``             undecided, stopped after 31 minutes
Cells added, removed, moved         none, no layout was made
Setup, hold, DRC of the ECO         not run
=================================== ===================================

The changed compare points lie in the lookup loop (line tags, pins,
pointer, stage and waiting job), in the read sequencer entries (592) and in
the miss queue entries (184), which take the looked-up slots. The cone
holds the whole path from the victim choice to these registers, because the
resynthesized loop shares no internal net with the base netlist beyond the
tag compare and the candidate ranks.

3 Cut points in the base netlist
================================

A patch within the limit must replace internal nets of the base netlist
rather than the registers' cones. The nets of the routed base netlist were
matched against a model of the loop's signals, with the following findings.

- The tag compare (each lookup's hit on each line), the per-line candidate
  signals, the miss order and the availability counts all exist as nets and
  can feed a patch.
- Each line's victim signals are built from per-line terms of a lookup's
  candidate and the line's candidate bit. Only the terms in which a miss
  takes a candidate of its own order or lower are built, because miss m
  always takes candidate m in the base revision. Stepping B needs the other
  terms as well, so the 16 global candidate selects cannot be rewired
  alone.
- Replacing the per-line candidate inputs of the victim logic by survivor
  ranks needs about six cells a line (190 cells), and about 150 more for the
  candidate hits, the survivor ranks, the slots and the wait. This estimate
  exceeds the limit.
- Masking the hit lines at the ranker input needs two cells a line and
  gives the stepping B victims whenever the group fires. The wait then needs
  the hits among the four original candidates, which the masked ranker no
  longer computes, and a second ranker is far above the limit.

4 Equivalence
=============

``make equivalence-eco-bad`` compares the routed base netlist with the
stepping B RTL in the job of the placed netlist (scan outputs taken off,
scan_en held at 0). It must end as not equal (exit code 1).

The run had not decided after 1,860 s of its 3,600 s budget. The same job
on the base RTL with a tied-off output ends as not equal in about nine
minutes. The run was stopped (exit code 143). The bad-input run has
therefore not yet been seen to fail as it must, and it counts as a miss. A
changed victim choice is found only from states with a hit candidate, which
is a likely reason for the longer search.

``make equivalence-eco`` has no netlist to compare, so it fails.

5 What is left
==============

The layout part of ``make eco`` (``flow/`` script, incremental routing,
antenna repair, fill and the final copies), ``equivalence-eco`` and the
partial sign-off runs of ``signoff/luma_inter_eco.toml`` wait for a patch
within the limit. The two cut points of section 3 are the starting points.
