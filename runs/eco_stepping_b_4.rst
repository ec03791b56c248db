.. ===========================================================================
.. eco_stepping_b_4.rst : stepping B ECO on the reworked routed base
.. ===========================================================================

======================================
Stepping B ECO on the routed base
======================================

1 Patch
=======

Stepping B's rule, as restated (plan, section 6.2), takes the lines that
the group hits out of the ranker's replaceable set. On the reworked base
the per-line hits are registers (``line_hit``), and the patch reads them
from registers, as the ranker reads the replaceable flags. ``make eco``
applies the patch to the routed base database (``flow/stepping_b_patch.tcl``)
in four steps:

- Each two-input gate that reads a flag becomes a three-input gate that
  also reads the line's hit, at the old cell's place. A nand2 or and2
  becomes a nand3b or and3b with the hit on the inverted input. A nand2b or
  and2b becomes a nand3b or and3b with the hit's complement, from one
  inverter a line. An inverter becomes a nand2b.
- A pin that cannot be widened, or that reads a flag through repair buffers
  or inverters, gets a gate in front (nor2b, or or2 on an inverted flag).
- The new cells are legalized with all base cells LOCKED, then sized and
  buffered with all base cells and untouched nets dont_touch.
- The touched nets and those within 10 um of a new cell are routed again,
  antennas are checked and fill is placed.

The patch stops if any logic pin on a flag, other than the next scan flop's
scan input, is left outside it.

2 Result
========

``make eco`` ran on the final base (layout ``layout_route_4``) with four
threads in about 2 minutes, and six threads gave the same cell counts.
After the first routing the script's extraction read -0.029 ns. The new
cells are therefore repaired once more on the routed wires, with all base
cells and untouched nets dont_touch, and their nets are routed again. The
figures of the run are given in the following table.

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Cells replaced (removed)        64 ranker gates
Cells added by the patch        100 (64 widened gates, 22 hit inverters,
                                14 gates in front of pins behind buffers)
Cells added after repair        192 on placement, 219 on routed wires
                                (limit 300)
Base cells moved or resized     none
Nets routed again               2,318, then the changed cells' nets
Routing violations              0 after the first call of each round
Setup, sign-off (ss)            +0.046 ns (``signoff_eco_quick3``)
Hold, sign-off (ff)             +0.075 ns
Other sign-off checks           frozen, placement, routing, antenna and
                                electrical pass (``signoff_eco_quick3``)
=============================== ===========================================

The repair on placement parasitics keeps a margin of 0.5 ns, which the
routed wires take up. Without the second repair the layout read -0.184 ns
on global routes and -0.029 ns after extraction. A margin of 0.8 ns did no
better.

The floorplan check on the routed DEF (20 of 20), the scan shift through
all 16 chains and the netlist reset check pass on the ECO's layout
(``make own-checks-stepping-b``). In gate-level simulation the ECO's
netlist passes ``cache_stepping_b``, the run whose cases fix the victim
choice.

The equivalence check proves the layout's netlist equal to the stepping B
RTL (``make equivalence-eco``, 2 min 8 s), with exit 0, registers matched
freely and scan_en held at 0. The closing lines of this and the following
equivalence runs are kept with the log excerpts in tools/.

The check needs the stages of the stepping B synthesis, built like the base
netlist, as hints. With the stages of the base synthesis, whose reference
names differ, the interpolator's arithmetic points stayed undecided after
3,600 s. A copy with the input of one hit inverter tied low
(``make equivalence-eco-bad``) fails after 14 min (exit 2), and the
difference is traced to that inverter: 12 points differ, and the cell
named as the suspect is ``eco_rank_hit_inverter_10`` on net
``eco_rank_hit_not_10``.

3 A pin the first patch missed
==============================

The first version of the patch found the ranker's pins by the cells' path
names. Its layout passed ``cache_stepping_b`` at gate level, but the
equivalence check ended undecided (exit 2) after 19 minutes. It found 117
points that differ, named the miss count register
``u_fetch_unit.u_lookup_loop.event_misses[1]`` as a suspect, and found no
run from reset that reaches a difference, with 79 registers of the
reference left unknown.

The unproven points (the miss count, the line tags, the miss queue) share
the ranker's cone and nothing else, so the cause lay in the ranker's
inputs. A trace of all pins on the replaceable flags in the patched
database found five cells that timing repair had remapped under names of
its own (``remap23008``, ``remap23001``, ``remap25112``, ``remap25120`` and
the a22oi ``remap26577`` on lines 28 and 29). These cells still read the
unfiltered flags. Since the RTL reads the flags in the ranker alone, the
patch now takes each logic pin on a flag as the ranker's and checks that
none is left.

4 Sign-off
==========

The whole sign-off run of this layout ended SIGNOFF PASS (Recorded whole
sign-off run of stepping B).
