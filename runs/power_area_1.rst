.. ===========================================================================
.. power_area_1.rst : power and area recovery for release 1.1
.. ===========================================================================

==========================================
Power and area recovery for release 1.1
==========================================

1 Measurement
=============

Every figure in this record comes from the sign-off power check run alone on
a routed layout (``make power-report``, which runs ``signoff run --only
power`` with ``-D layout=FOLDER``), broken down by
``scripts/power_breakdown.py`` and ``scripts/gating_coverage.py``. The
workload, window, corner (tt_025C_1v80), the SRAMs' stated macro power and
the activity settings are those of the release 1.0 sign-off. The breakdown
puts each instance in a class (macro, sequential, clock network,
combinational, physical) and an origin. The origin of a repair cell is the
first stage database that holds it. Its four classes equal the sign-off
report's classes to the last digit on every layout measured here. The
coverage script traces each flop's clock pin back through buffers to a port
or a clock gate. Both scripts were seen to fail on a bad input
(``power-report-bad``, a power table short of one instance, and
``gating-coverage-bad``, a gate cut from its flops).

Release 1.0 was rebuilt from commit ``55851be`` and measured as run
``power_base``. It gives the 129.54 mW of sign-off run ``signoff_5``. The
following table gives its breakdown by origin.

=========================== ======= ========== ========
Origin (release 1.0)        Cells   Area um2   mW
=========================== ======= ========== ========
SRAM macros                 10      2,094,777  69.76
Synthesis                   44,288  668,131    29.08
Clock tree                  2,890   43,116     15.97
Global placement repair     12,653  77,758     11.50
Clock tree stage repair     4,119   25,786     2.39
Hold buffers                984     4,247      0.06
SRAM input buffers          404     2,022      0.23
Other repair and ports      1,166   6,508      0.55
=========================== ======= ========== ========

The standard cells cover 827,569 um2, and the layout fills 47.7% of the
core by the floorplan check's measure (cells, taps and macros). 10,668 of
15,697 flops (68.0%) sit behind the 140 clock gates.

2 Causes
========

SRAM clocks. The macros' Liberty charges 9.59 pJ on each edge of ``clk0``
and ``clk1``, whether the port is selected or not. Every macro row of the
power table therefore shows the same internal power (3.07 mW for each
bank, 4.42 mW for each row store), whatever its traffic. The write ports
are idle four cycles in five.

Ungated registers. The 5,029 ungated flops drew 19.7 of the 24.8 mW of
sequential power. The largest were the lookup loop (4.13 mW), the read
sequencer (2.73), the field builder (2.29), the prediction queue (2.20) and
the interpolator's stages. About 3,600 of them had a load enable, built as
a multiplexer flop.

Rebuffering. Of the 14,849 cells named by timing repair's rebuffering, 949
(4.4 mW) sit behind the fill writer's beat data, which loaded every cycle
and drove the bank write data across the die at 40 MHz. Another 1,437
(10,045 um2) formed the scan_en tree. The flow's constraints gave scan_en
the functional ports' 6.25 ns, and against the short reg_clk tree this left
under 3 ns, so repair built a fast tree. Timing-driven placement kept the
repair of its pass at overflow 0.3, which added 88,993 um2 while the cells
were still far from their places.

Hold buffers. With the gates in place, hold repair padded the shift paths.
Scan stitching by location crossed between two gated clocks on 10,816 of
15,660 links, and 2,597 of those needed hold buffers (3,769 buffers in
trial ``int3``).

3 Changes
=========

Each RTL change cites the power table line that called for it, matches the
cycle reference ``a443050`` at every port in every cycle of every bench run
(``make lockstep``, 11 of 11, and the stepping B form, 11 of 11), and its
netlist was proven equal to the RTL (``make equivalence-synth``, exit 0).

- The SRAM wrappers clock each port through a gate enabled by that port's
  select, with scan_en as test enable.
- 130 more clock gates take the existing enables of the fetch control
  units (line tags per line, read sequencer entries, issue and miss queue
  entries, the lookup stage), the fetch data side (beat data, records,
  aligner stages, picture bounds, neighbour unit stages), the prediction
  queue half-entries, the interpolator's vertical stage, the field
  builder's words and stages, the command decoder's records, the motion
  output entries and the register block's read word.
- Scan chains keep the flops of one clock net together, in groups ordered
  along the serpentine by their centres.
- The flow's constraints give scan_en an arrival at the clock edge.
- Placement runs at local density 0.70 (0.50 before), keeps only the
  timing-driven repair at overflow 0.18, and repairs load with a 10% margin
  (slew keeps 20%).
- After global routing the inputs are padded for hold as if driven by an
  ideal edge, and slew and load are repaired behind the new buffers.

4 Trials
========

Every trial was judged on its routed layout with the same measurement. The
flow takes under three minutes to route this design, so each candidate was
routed and measured rather than judged at placement. The following table
gives each trial.

======== ============================================ ====== ======== ====== =======
Trial    Change                                       mW     Area um2 Util % Hold
                                                                             buffers
======== ============================================ ====== ======== ====== =======
base     release 1.0 (``55851be``)                    129.54 827,569  47.7   984
k0       no repair kept in placement                  129.82 840,157  47.9   912
sram     SRAM port gates only                         109.40 832,430  47.8   1,397
int1     sram, fetch control gates, input hold        98.22  822,614  47.6   2,934
int2     int1 and prediction side gates               91.79  802,737  47.3   1,857
int3     int2 and fetch data side gates               86.88  818,101  47.5   3,769
d70      int3 at density 0.70                         85.47  800,667  47.3   1,575
int4     d70 and stitching by clock net               84.81  795,300  47.2   429
d80s     int4 at density 0.80                         86.72  801,452  47.3   506
int5     int4 and the scan_en arrival                 84.60  799,587  47.2   302
int6     int5, repair at overflow 0.18, 10% load      85.43  782,682  47.0   399
int7     int6 with the RTL reader fix (section 6)      85.25  785,416  47.0   466
int8     int7 at density 0.65                         85.71  779,794  46.9   655
d75      int7 at density 0.75                         85.05  789,401  47.1   389
margin   int8, 0.3 ns more setup uncertainty at the   84.54  789,655  47.1   -
         lookup loop and read sequencer
======== ============================================ ====== ======== ====== =======

Runs of one setting on one netlist repeat exactly (int8 and its trial
gave the same DEF), but a change of netlist or density moves the area by
some 5,000 um2 either way, as int6 to int8 show. Four flow settings were
tried and dropped. Keeping no placement repair (``k0``) moved the same
buffers into later stages. A power recovery pass after the clock-tree
repair took back every move it tried. A 10% slew margin beside the 10% load
margin gave 784,097 um2 on int6's netlist, no gain, and was left at 20%.
More setup uncertainty on the lookup loop and read sequencer (``margin``)
gave stepping B's ECO about 0.2 ns more by the flow's estimate, but cost
9,900 um2, and int8's ECO met its goal without it.

5 Result
========

Layout ``int8`` is the release 1.1 base. Its power and area below come from
its power report (``make power-report``), and its timing from the recorded
whole sign-off run ``signoff_6`` on the same layout. The following table
compares it with release 1.0 by origin.

=========================== ========== ========== ======== ========
Origin                      1.0 um2    1.1 um2    1.0 mW   1.1 mW
=========================== ========== ========== ======== ========
SRAM macros                 2,094,777  2,094,777  69.76    48.53
Synthesis                   668,131    634,033    29.08    14.99
Clock tree                  43,116     27,719     15.97    10.13
Global placement repair     77,758     70,107     11.50    8.81
Clock tree stage repair     25,786     34,203     2.39     1.97
Placement repair            1,948      4,658      0.27     0.69
Hold buffers                4,247      2,739      0.06     0.17
SRAM input buffers          2,022      1,682      0.23     0.09
Other repair and ports      4,560      4,653      0.28     0.34
=========================== ========== ========== ======== ========

The following table gives the main figures.

=============================== ============== ============== ==============
Figure                          Target         Release 1.0    Release 1.1
=============================== ============== ============== ==============
Power, workload, tt_025C_1v80   at most 119.0  129.54 mW      85.71 mW
Standard-cell area              at most 785000 827,569 um2    779,794 um2
Utilization                     aim 46%        47.7%          46.9%
Clock-gating coverage           none           68.0% (140)    93.3% (270)
Sequential power                none           24.79 mW       10.55 mW
Clock network power             none           16.29 mW       10.82 mW
Setup slack (sign-off)          at least 0     +0.294 ns      +0.363 ns
Hold slack (sign-off)           at least 0     +0.075 ns      +0.119 ns
Input hold, ideal edge, ff      at least 0     -0.023 ns      +0.190 ns
Stepping B setup (sign-off)     at least +0.10 +0.046 ns      +0.120 ns
=============================== ============== ============== ==============

The input hold figure is the hand-off check's (``make handoff-base``, both
modes, ff_n40C_1v95 with minimum RC, the hand-off constraints without their
driving cells). The hit registers' mean clock arrival lies 0.017 ns after
the mean of the lookup loop's other registers at ss_100C_1v60 on the routed
layout (``make report-clock-tree``, limit 0.1 ns). In release 1.0 the same
measure gave +0.06 ns. The 0.3 to 0.5 ns of the stepping B records compared
a late-derated launch with an early-derated capture.

6 RTL reader fix
================

The first whole sign-off run of the gated design stopped at its ``rtl``
check, whose RTL reader could not map two memories (``$mem_v2``). The
prediction queue and the motion output wrote their gated words as rows of a
shared array, each row on a clock of its own, which the reader takes as a
memory with several write clocks. The words now sit in registers of their
own generate blocks, as the motion file's do. The netlist is the same logic
under new register names (layout ``int7``), lockstep matches in all runs,
and the netlist is proven equal to the RTL.

7 Open and unchecked
====================

- Utilization is 46.9% against the aim of 46%. The macros take 33.4% of the
  core and the taps 1.1%, so the aim needs about 57,000 um2 less of
  standard cells than int8 has.
- The interpolator's row history and hold buffer still draw 5.4 mW of
  sequential power. They are shift registers behind gates that are open in
  92% of cycles, and only a change of structure would reduce them.
- The project's own clock tree report finds 158 port registers of clk more
  than 0.25 ns from the mean arrival (-0.299 to +0.106 ns), outside the
  project's margin. Sign-off's clocks check passes them.
- The SRAM power figures rest on typical-only views and the stated macro
  power, as in release 1.0. IR drop was judged by sign-off's ir check only.
- Five mutants survive on the locked bench (27 of 30, 18 of 20). A new one
  sets the bank read gate's enable high, which no port can see.
