.. ===========================================================================
.. rtl_rework_1.rst : lookup loop rework for stepping B's patch
.. ===========================================================================

=======================================
Lookup loop rework for stepping B
=======================================

1 Cause
=======

Three attempts at stepping B on the routed base revision failed (First
stepping B ECO on the routed base; Stepping B netlist patch and its layout;
Repair of the stepping B patch's new cells). The first copied the
resynthesized cones, 2,715 cells against the limit of 300, and was never
laid out. The other two cut the base netlist behind the candidate ranker,
whose slots arrive at 11.9 to 12.7 ns, and missed setup by 10 to 22 ns. The
base netlist also held only 3 of the 16 candidate hit terms that the
survivor select reads. A patch that is cheap and meets timing must act at
the start of the ranker, on nets that exist in the netlist and arrive early.

The RTL is frozen. Each change below is therefore cycle-exact and takes its
reason from a run. The cycle reference stays at commit a443050.

2 Changes
=========

The changes to ``lookup_loop`` and ``candidate_ranker`` are given in the
following table, each with the run or report that led to it.

==== ================================================ =====================================================
Step Change                                           Reason
==== ================================================ =====================================================
1    The pointer is held as a mask of the lines at    The worst base path (``signoff_2``, pointer[6] to
     or after it. The ranker gives, with the first    pins[7], +0.685 ns) began with the prefix of the
     four candidates, the mask that follows each      one-hot pointer, four gates and 0.79 ns from the
     candidate, and the next mask is chosen by the    pointer's Q to the ranker's order bits.
     miss count.
2    The ranker keeps its border through synthesis,   In the routed base netlist only register nets kept
     and the netlist is written flat with the         their names, so no cut point of the ranker could be
     ranker's cells named by path.                    found by name.
3    The per-line hits of the group are held in a     In ECO trial 1 (Stepping B trials on the placed
     register, computed a cycle ahead from the group  base, section 2), with the hits taken from the tag
     that the stage takes next and the line tags as   compare, the patch's inputs arrived 5.4 ns after the
     this cycle's victims leave them.                 clock edge (3.1 ns in the compare, 1.75 ns in an
                                                      or4), and setup was -4.97 ns placed.
4    A line is pinned when a lookup hits it or a      The hit pins were gated by ``resolved``, which
     miss takes it. A replay is a hit on a victim.    followed the candidate hit terms, a 32-wide reduce
                                                      after the ranker. With at most one line hit per
                                                      lookup the two forms are equal.
5    The next pin count and its zero test are         In ECO trial 3a (Stepping B trials on the placed
     selected by ``pin_add`` instead of adding it.    base, section 2), the worst path to a replaceable
                                                      flag spent 2.7 ns after ``pin_add`` in the adder,
                                                      the zero test and an or3.
==== ================================================ =====================================================

Steps 3 and 4 rest on two assertions, ``line_hit_unique`` (each lookup hits
at most one line) and ``line_hit_ahead`` (the register equals the hits of
the tag compare in every cycle).

3 Checks
========

Each step was run in lockstep with the cycle reference over the 11 bench
runs in the simulator (``make lockstep``), with no mismatch. The bench runs
in Verilator pass too (``make bench``, 11 of 11, 2 min 23 s). A copy of the
RTL whose look-ahead drops the hits of a stage that holds its job fails
``line_hit_ahead`` in the cache run at 18,043,750 ps. This shows that the
assertion catches a wrong look-ahead.

The synthesized netlist is proven equal to the RTL (``make
equivalence-synth``, 69 s including synthesis), with exit 0, registers
matched freely and scan_en held at 0.

4 Figures
=========

The synthesis figures before and after the rework are given in the
following table (four filter columns, ss_100C_1v60).

=============================== ============== ==============
Figure                          a443050        Reworked
=============================== ============== ==============
Cells, SRAMs included           44,240         46,707
Registers, SRAMs included       15,675         15,707
Flops                           15,665         15,697
Area of all cells (um2)         2,654,572      2,677,853
=============================== ============== ==============

Synthesis counts the ten SRAM macros among the cells and among the
registers. Without them the reworked netlist has 46,697 cells, the count
that sign-off records as ``synth_cells``. The 32 added flops hold the
per-line hits. The look-ahead compare of the next group with the 32 line
tags accounts for most of the 2,467 added cells. The cell count stays within
the locked ceiling of 76,000.

5 Not checked
=============

The model of the lookup pipeline covers the registered hits only through
the rule that it implements, not as a register. No formal proof covers
the look-ahead beyond the bench's assertion and the lockstep runs.
