.. ===========================================================================
.. layout_place_1.rst : first placement of the full netlist
.. ===========================================================================

=====================================
First placement of the full netlist
=====================================

1 Design
========

The netlist of commit ``aa56d90`` (the full RTL at four filter columns) has
44,476 cells and 15,677 registers, both counted by synthesis with the ten
SRAMs, and 562,977 um2 of standard cells besides the SRAMs. The registers
are 15,667 flops and the ten SRAMs. Scan replacement adds 98,083 um2.
``make core-area`` sized the core from these figures for 45% utilization at
2:1. This gives a core of 3,543.4 x 1,770.7 um (6.27 mm2) in a die of
3,552.6 x 1,781.6 um. The plan's estimate was 3,500 x 1,750 um.

The flow ran from the floorplan through global placement with four threads
(``make place``). Timing was then read from the placed DEF at ss_100C_1v60
with the functional SDC, 5% OCV and ideal clocks, after an in-memory design
repair (``make report-placed-timing``). The SRAMs have typical views only,
so any figure that involves them is an estimate.

2 Results
=========

Utilization counts cells, taps and macros over the core. The placed design
is compared with its targets in the following table.

=============================== ================= ===========================
Figure                          Target            Placed
=============================== ================= ===========================
Utilization                     45 +/- 2 %        46.5 %
Outline                         about 2:1         1.99:1
Scan flops                      every flop        15,667, plus 140 clock gates
Scan chains on clk              15                1,040 to 1,043 flops each
Scan chain on reg_clk           1                 58 flops
Floorplan check                 pass              19 passed, 0 failed
Worst setup slack               -0.63 ns or more  +0.25 ns
Total negative slack            none              0.00 ns
Worst hold slack (ss)           0 ns or more      +0.32 ns
Routing estimate, top 1 %       under 1.0         1.13 of capacity
Wire length estimate                              4.29 m
=============================== ================= ===========================

Timing-driven placement added 93,855 um2 (14%) of buffers and upsized
cells. This takes utilization from the 45% of the sizing to 46.5%.

3 Worst paths
=============

The twenty worst setup paths all lie in the lookup loop, from the
replacement pointer through the candidate choice to the pin counts and the
replaceable flags. The worst of them takes 11.18 ns against 11.44 ns
required, through 50 cells. The worst path and those of the next path
classes are given in the following table.

============================================================= ===========
Path                                                          Slack (ns)
============================================================= ===========
``lookup_loop.pointer[3]`` to ``lookup_loop.pins[79]``        +0.26
``fabric_rsp_data[1]`` to ``fill_writer.beat_data[1]``        +0.68
``fabric_req_ready`` to ``miss_queue.count[3]``               +0.82
``miss_queue.read_pointer[2]`` to ``fabric_req_addr[14]``     +1.31
``interpolator.u_queue.read_pointer[0]`` to ``pred_data[40]`` +1.39
``motion_output.read_pointer`` to ``motion_data[52]``         +1.42
============================================================= ===========

4 Findings
==========

The repair leaves 146 slew and 18 capacitance violations, all on the
``scan_en`` tree at the SCE pins (1.23 ns against 0.75 ns). The functional
SDC holds ``scan_en`` at 0 by case analysis, and repair skips a constant
net. The placement repair must buffer ``scan_en`` under an SDC that leaves
it free, or the shift mode will fail its slew limit.

Synthesis maps 3,136 registers with an enable to ``edfxtp``, which scan
replacement turns into ``sedfxtp``.

The placer packs the logic into the channel between the bank rows and the
west region. The east region, which the plan gives to the interpolator,
stays almost empty, because the 88-bit segment bus pulls the interpolator
toward the line aligner. The east ports are reached in time (+1.39 ns).

5 Not checked
=============

Global and detailed routing, the clock tree, hold at ff_n40C_1v95 and the
shift mode were not run at this stage.
