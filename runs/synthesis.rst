.. ===========================================================================
.. synthesis.rst : synthesis runs and the choice of the filter width
.. ===========================================================================

=======================================
Synthesis runs and the filter width
=======================================

1 Runs
======

The full RTL of commit ``a443050`` was synthesized at ss_100C_1v60 under
the functional constraints, with the SRAM views, on four threads. It was
built once with ``FILTER_COLUMNS`` = 4 and once with 8
(``make synth-columns``, luma_inter flow tools, section 4). Registers keep
their RTL names and are not merged, the 140 instantiated clock gates are
kept, and scan flops are not used. The cell counts include the ten SRAM macros
and the clock gates. Slack figures are estimates, because they rest on the
typical-only view of the SRAMs and on an estimate of the layout.

The results are given in the following table.

===================================== ============= =============
Figure                                4 columns     8 columns
===================================== ============= =============
Cells                                 44,240        50,288
Buffers                               24            633
Tie cells                             2             2
Cells without buffers and ties        44,214        49,653
Flip-flops                            15,665        15,910
Area of all cells (um2)               2,654,572     2,718,960
Area without the SRAM macros (um2)    559,794       624,182
Worst setup slack, estimate (ns)      -0.62         -0.44
Worst setup slack, reset path aside   -0.05         -0.35
===================================== ============= =============

2 Filter width
==============

``FILTER_COLUMNS`` = 4, the default of the top level, is chosen, because
four columns come nearest the planned 38,000 cells. Eight columns would add
6,048 cells and 64,388 um2. They would halve the cycles of a list
(interface specification, section 10), which four columns already keep
within the goal of 30. At eight columns the lookup loop also misses the
clock by 0.35 ns in the estimate, against +0.03 ns at four.

3 Timing at the slow corner
===========================

The worst path at both widths runs from the core reset synchronizer
through the scan bypass multiplexer to ``fabric_rsp_ready``. The fetch
unit drives that port with the core reset itself. The output therefore
waits on a net of 699 reset pins, which the estimate counts as one
buffered net. With the 6.8 ns output budget, 5.3 ns remain for the reset
tree that layout builds.

Without that path, the worst estimate at four columns is -0.05 ns, from
the read pointer of the miss queue to ``fabric_req_addr[8]``. The next worst
are +0.03 ns in the lookup loop and +0.04 ns in the vertical filter. Timing
with ideal clocks and no buffers gives -14.8 ns, set by the reset net and
by 205 nets of up to 124 data or enable pins, which layout buffers. That
figure does not measure the netlist.

Of the 15,665 flip-flops, 3,136 have an enable pin. Scan insertion turns
them into scan flops with an enable, which are slower than plain scan
flops.

4 Equivalence and lint
======================

The netlist at four columns was proved equal to the RTL in 38 s, with the
macros compared at their pins, scan_en held at 0 and an x of the RTL taken
as any value. A copy of the netlist with ``cmd_ready`` tied low was found
not equal.

The lint of the RTL, under the rules for hand-written RTL and the portable
reading, gave no warning and no finding.
