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
======== ============================================ ====== ======== ====== =======

Two flow settings were tried and dropped. Keeping no placement repair
(``k0``) moved the same buffers into later stages. A power recovery pass
after the clock-tree repair took back every move it tried. A 10% slew margin
beside the 10% load margin gave 784,097 um2 on int6's netlist, no gain, and
was left at 20%.

5 Result
========

Layout ``int6`` is the release 1.1 base. The following table compares it
with release 1.0 by origin.

=========================== ========== ========== ======== ========
Origin                      1.0 um2    1.1 um2    1.0 mW   1.1 mW
=========================== ========== ========== ======== ========
SRAM macros                 2,094,777  2,094,777  69.76    48.54
Synthesis                   668,131    634,446    29.08    14.86
Clock tree                  43,116     28,600     15.97    9.95
Global placement repair     77,758     72,765     11.50    8.79
Clock tree stage repair     25,786     28,072     2.39     1.88
Placement repair            1,948      5,470      0.27     0.80
Hold buffers                4,247      1,851      0.06     0.11
SRAM input buffers          2,022      1,727      0.23     0.09
Other repair and ports      4,560      9,750      0.28     0.42
=========================== ========== ========== ======== ========

The following table gives the main figures.

=============================== ============== ============== ==============
Figure                          Target         Release 1.0    Release 1.1
=============================== ============== ============== ==============
Power, workload, tt_025C_1v80   at most 119.0  129.54 mW      85.43 mW
Standard-cell area              at most 785000 827,569 um2    782,682 um2
Utilization                     aim 46%        47.7%          47.0%
Clock-gating coverage           none           68.0% (140)    93.3% (270)
Sequential power                none           24.79 mW       10.53 mW
Clock network power             none           16.29 mW       10.65 mW
Setup slack (sign-off)          at least 0     +0.294 ns      +0.495 ns
Hold slack (sign-off)           at least 0     +0.075 ns      +0.096 ns
=============================== ============== ============== ==============

Setup and hold are from ``signoff run --only slack,electrical`` on int6
(both modes, three corners), which also passed slew, capacitance and
fanout. The hit registers' mean clock arrival lies 0.014 ns before the mean
of the lookup loop's other registers at ss_100C_1v60 on the routed layout
(``make report-clock-tree``). In release 1.0 the same measure gave +0.06 ns.
The 0.3 to 0.5 ns of the stepping B records compared a late-derated launch
with an early-derated capture. With an ideal input edge, every input meets
hold at ff_n40C_1v95 by at least +0.165 ns on the layout's nominal
extraction.

6 Open and unchecked
====================

- Utilization is 47.0% against the aim of 46%. The macros take 33.4% of the
  core and the taps 1.1%, so the aim needs about 63,000 um2 less of
  standard cells than int6 has.
- The interpolator's row history and hold buffer still draw 5.3 mW of
  sequential power. They are shift registers behind gates that are open in
  92% of cycles, and only a change of structure would reduce them.
- The project's own clock tree report finds 35 port registers of clk more
  than 0.25 ns from the mean arrival (-0.287 to +0.218 ns), outside the
  project's margin. Sign-off's clocks check judges the same arrivals.
- The SRAM power figures rest on typical-only views and the stated macro
  power, as in release 1.0.
- Five mutants survive on the locked bench (27 of 30, 18 of 20). A new one
  sets the bank read gate's enable high, which no port can see.
