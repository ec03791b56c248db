.. ===========================================================================
.. specification.rst : luma_inter implementation plan and unit contracts
.. ===========================================================================

====================================
luma_inter implementation plan
====================================

1 Design
========

``luma_inter`` is the luma inter-prediction block of a 1080p30 AVS3 decoder,
built in sky130hd at 80 MHz with ten SRAM macros. Its ports, formats and
rules are given in the luma_inter interface specification.

The design is one flat level. At this size a flat block lays out in minutes,
and the functional ECO stays a change of one database. Synthesis keeps the
border of the candidate ranker in the lookup loop and writes the netlist
flat, with the ranker's cells named by path. The ranker's inputs therefore
remain as nets that the patch of stepping B can cut (section 6.2).

The planned size is 44,240 cells at four filter columns. This is the count of
the synthesis run at RTL freeze, commit a443050 (Synthesis runs and the
filter width, section 1). The outline had been fixed before it from the
netlist of commit aa56d90, which has 44,476 cells (section 11). The planned
size replaces the earlier estimate of about 38,000 cells, with no padding
added and no function cut. The locked ceiling of 76,000 cells is twice the
earlier estimate, because synthesis settings alone move the count by half.
It is not the planned size. The rework of the lookup loop for stepping B
(section 6.2) adds 2,467 cells, mostly in the compare of the next group with
the line tags, for 46,707 in all (Lookup loop rework for stepping B,
section 4).

These counts are those of synthesis before release 1.1, which include the
ten SRAM macros and the 140 clock gates of release 1.0. Sign-off's size check
left the macros out and counted the reworked netlist as 46,697 cells, or
46,019 once buffers and tie cells were also left out. With the 270 clock
gates of release 1.1 (section 10), synthesis gives 45,953 cells, the ten
SRAM macros included (sign-off run signoff_6).

2 Units and data flow
=====================

Data flows from west to east. Each unit is a module in a separate file.
The units are listed in the following table.

=================== ======================= =================================================
Unit                Module                  Function
=================== ======================= =================================================
Command decoder     ``command_decoder``     command port, PICTURE handling, CU records
Field builder       ``field_builder``       edge passes, gap fill, pruning, subblock motion,
                                            jobs, neighbour write-back
Neighbour unit      ``neighbor_unit``       diagonal store of the CTU's edge motion, above row
                                            in two 512x32 SRAMs
Fetch unit          ``fetch_unit``          issue queue, lookup loop, miss queue, fill writer,
                                            read sequencer, line aligner, eight 256x32 banks
Interpolator        ``interpolator``,       8-tap filters, ``FILTER_COLUMNS`` wide, bi-prediction
                    ``luma_filter``         average, prediction port
Motion output       ``motion_output``       motion port
Register block      ``register_block``      register port, crossing, registers and counters
=================== ======================= =================================================

The logic reaches each SRAM (``sram_512x32``, ``sram_256x32``), clock gate
(``clock_gate``, on ``sky130_fd_sc_hd__sdlclkp``) and synchronizer
(``synchronizer``, ``reset_synchronizer``) through a wrapper. The records that
pass between units are defined in ``luma_inter_pkg``.

3 Internal interfaces
=====================

Internal interfaces are valid/ready unless stated otherwise. As at the ports,
a transfer takes place at a rising edge where both signals are high. The
``idle`` output of a unit is high when the unit holds no work. The AND of all
of them is the pipeline idle that the PICTURE command waits for.

3.1 Command decoder to field builder
------------------------------------

The interface consists of ``cu_valid``, ``cu_ready`` and ``cu`` (``cu_t``).
The decoder sends one record per CU, after the CU's MOTION beats. The motion
of unused lists is zero, and the kind is already set to intra where the
interface specification requires it. ``picture`` holds the fields of the
current PICTURE command and changes only while the pipeline is idle.
``picture_start`` is a one-cycle pulse that empties the cache.

The record of a CU whose last beat is transferred at edge e is offered from
edge e on and can be transferred at edge e + 1.

3.2 Field builder and neighbour unit
------------------------------------

The two units are connected by three interfaces:

* ``begin`` carries one transfer per CU, with its position and size, before
  any edge read or write-back of that CU, and a second transfer for an
  angular CU with M = W/4 + H/4 of 16 or more. ``begin_gather`` requests the
  CU's edge. The neighbour unit updates its store when the CU lies in a new
  CTU.
* ``edge`` follows a ``begin`` with ``begin_gather``. The neighbour unit sends
  E[0] to E[2M] of the CU, M = W/4 + H/4, as raw motion from its store, with
  no availability marks applied. ``edge_index`` (8 bits) gives i, and
  ``edge_last`` is asserted on the last entry. There is no ready, and the
  field builder takes each entry.
* ``wb`` carries one write per 4x4 position on the bottom row and right
  column of the CU, with absolute coordinates in units of 4 samples. A write
  is seen by all later ``begin`` transfers. ``wb_run`` (0 or 2) also writes
  the entry to the next one or two diagonals, which an 8x8 angular CU uses
  to write its three diagonals in one transfer.

The field builder transfers the ``begin`` of the next CU only after the last
write-back of the previous CU. The neighbour unit holds ``begin_ready`` low
while ``wb_valid`` is high, so a ``begin`` can be offered beside the last
write-back and is taken in the next cycle.

3.3 Field builder to fetch unit and motion output
-------------------------------------------------

``job`` (``job_t``) carries one record for each list of each predicted
subblock, in subblock order and list 0 first. ``bi`` marks a subblock with
two lists. ``buffer`` is already resolved from the reference index.

For an explicit CU record transferred at edge e, the first job is offered
from edge e on and can be transferred at edge e + 1.

``sbm`` (``subblock_motion_t``) carries one record for each subblock of each
CU.

3.4 Fetch unit to interpolator
------------------------------

The interface consists of ``seg_valid``, ``seg_samples`` and ``seg_info``
(``segment_info_t``), with ``seg_ready`` used as a credit. A segment is one
window row r (0 to 14) of one column group g of one job. It holds the
``FILTER_COLUMNS`` + 7 clipped samples from column
xi + g ``FILTER_COLUMNS`` - 3 on, with sample 0 in bits 7 to 0. At four
columns a job gives 30 segments, in the order row 0 group 0, row 0 group 1,
row 1 group 0 and so on. At eight columns it gives 15.

The read sequencer issues a read in a cycle only when ``seg_ready`` is high
in that cycle. The segment appears with ``seg_valid`` high three cycles
later, and the interpolator must take it.

A job loaded into the lookup stage at edge L - 1 has its loop result
registered at edge L. If its lines hit, the job issues its first read in the
cycle after edge L, and the banks sample the address at L + 1. The read data
are captured at L + 2, and the first segment is presented after edge L + 3
and taken at L + 4.

3.5 Interpolator to prediction port
-----------------------------------

For the segment transferred at edge L + 4, the horizontal filter result is
registered at L + 4. The row that completes horizontal row 7 of the last
column group is registered at L + 19, the vertical result at L + 20 and the
rounded row in the output register at L + 21. ``pred_valid`` is therefore
sampled high at L + 22 with ``pred_ready`` high. This gives a hit latency of
23 edges from the load of the lookup stage at L - 1.

4 Neighbour unit
================

The motion field of the interface specification (section 5.1) is kept in a
diagonal store of flops and in two 512x32 SRAMs, one per list.

In decoding order the processed part of a CTU is closed towards the top and
the left. A processed 4x4 block has all blocks above it and to its left
processed. On each diagonal d = x4 - y4 (CTU-local, in units of 4 samples)
there is therefore exactly one processed block with an unprocessed block
below and to its right. Each entry that a later CU can read (left,
below-left, corner, above, above-right) is that block on its diagonal. The
store keeps one entry per list for each d from -32 to 32. Diagonals -32 to -1
cover the right column of the left CTU and the blocks of the current CTU,
diagonals 1 to 32 the row above the CTU, and d = 0 the corner of the CTU.

The store is used as follows:

* The edge of a W x H CU at CTU-local (x4, y4) is the contiguous range
  E[i] = store[x4 - y4 - M + i] for i from 0 to 2M, with M = W/4 + H/4 (at
  most 64). Entry M - 1 - k is the left block k, entry M the corner and entry
  M + 1 + k the above block k of the interface specification (section 5.3).
  Diagonals below -32 lie below the CTU and are never marked available.
* A ``begin`` with ``begin_probe`` asserted streams only the nine probe
  entries of the field builder (section 5), in index order and each with its
  index on the edge, one a cycle.
* The write-back of the bottom row and right column of a CU lands on the
  contiguous range of diagonals from x4 - y4 - H4 + 1 to x4 + W4 - 1 - y4.
* At the first CU of every new CTU, store[d] takes store[d + 32] for d from
  -32 to 0, and store[d] for d from 1 to 32 is read from the SRAMs (32 reads
  of each). The corner d = 0 thus comes from d = 32 of the
  previous CTU, which still holds the row above the CTU. This keeps the
  corner that the write-back of the left CTU has overwritten in the above
  row.
* Above-right entries beyond the right edge of the CTU are available only
  for a CU on the top row of the CTU (d above 32). They are read from the
  SRAMs at column 32 X + d - 1 of CTU column X. Since a CU lies inside its
  CTU, the edge's diagonals run from -64 to 64 and the column stays within
  511.
* Write-backs of the bottom row of a CTU also go to the SRAMs, one entry per
  cycle, at the absolute column in units of 4 samples (480 entries used). A
  run writes the SRAMs only at its own column, so an 8x8 CU on the bottom
  row of a CTU sends its second bottom block in a transfer of its own.

SRAM port 0 writes and port 1 reads. Read data arrive after the falling edge
and are captured in the wrapper.

5 Field builder
===============

The field builder applies the availability marks to the edge of an angular
CU and compares the nine entries that decide the kept directions (left
H/4 + W/8, left H/4, left H/8, left 0, corner, above 0, above W/8, above W/4
and above W/4 + H/8), each with the one before it, since every pair of the
interface specification (section 5.3) is a pair of neighbours in this chain.
It then selects the direction. The gap fill runs over the same stream in
entry order. The filled entries are kept in 31 slots of both lists in flops
with two read ports, against the 129 entries of a whole edge at 128x128.

* **One pass.** When the edge fits the slots (M below 16, so 2M + 1 is at
  most 31), every filled entry is kept at its own index in the first
  stream, and each subblock reads the entry of the chosen direction from
  there.
* **Two passes.** For a longer edge the first stream brings only the nine
  probe entries, at their edge indices, and the direction is chosen from
  them. The second stream brings the whole edge, fills the gaps and keeps
  only the entries that the chosen direction reads. A direction reads
  entries of one parity in one run, at most W/8 + H/8 - 1 of them.

With no kept direction, every subblock takes list 0 with reference index 0
and zero motion without reading the slots, and an index past the last kept
direction selects the last one. The field builder then emits the motion of
two subblocks per cycle into its subblock queue, and the write-back of the
bottom row and right column of the CU follows its subblocks. Explicit CUs
bypass the slots. Their record goes straight to the job and motion outputs,
which meets the front-end figure of three edges. Intra CUs give unavailable
motion records and no jobs.

An 8x8 angular CU has one subblock. In the cycle after its last edge entry
the field builder reads the entry of the chosen direction, loads it into a
register of its own that waits for the subblock queue, and loads one
write-back with a run of 2 from the CU's bottom-left block. It takes the
next CU in the following cycle. The time per CU is given in the following
table, in cycles from the transfer of one CU at edge e.

============ ================================================================
Edge         Step
============ ================================================================
e + 1        ``begin`` transferred
e + 4        edge entry 0 (neighbour unit state, store read, output register)
e + 12       edge entry 8, the last
e + 13       kept entry read, write-back and subblock registers loaded
e + 14       write-back transferred, next CU transferred
============ ================================================================

An 8x8 angular CU thus takes 14 cycles, within the 15 cycles of one list at
eight filter columns. On the bottom row of a CTU the second SRAM write adds
one cycle. A 16x8 CU (M = 6, 13 entries, six write-backs) takes 27 cycles
in one pass and an 8x16 CU 28, against the 30 of their two subblocks.

A two-pass CU emits nothing from its transfer until its first subblock
enters the queue, 2M + 21 cycles later inside a CTU. At a change of CU the
write-back of the CU before and, at a new CTU, the seed of the store come on
top. This stretch must stay within the filtering that the subblock queue and
the fetch path hold, which is 322 cycles at eight filter columns, about 21
subblocks. The following table gives the steps of the largest CU, 128x128
at a new CTU, in cycles from its transfer at edge e, as measured at the
field builder in the list-cycles testbench (``luma_inter_cycles_tb``, case
of back-to-back 128x128 CUs, run ``fb_stretch_1``).

============ ================================================================
Edge         Step
============ ================================================================
e + 1        ``begin`` of the probe stream, seed of the store
e + 47       direction chosen after the nine probe entries
e + 48       second stream started
e + 179      emission started
e + 183      first subblock enters the queue
============ ================================================================

From the last subblock of one such CU entering the queue to the first of the
next, 245 cycles pass, against the 322 held, so the filter never waits. At
four filter columns the held subblocks last twice as long.

6 Fetch unit
============

6.1 Issue queue and lookup stage
--------------------------------

Jobs enter a queue with a skid entry. From the head of the queue, the line
computation (window, clipping, line tags, removal of duplicates) fills the
lookup stage register, which holds one group of up to four tags.

6.2 Lookup loop
---------------

In one cycle the loop compares the group with all 32 tags and chooses the
victims. It then updates the tags, states, pin counts, pending count and
pointer (interface specification, section 8.3). The candidates are computed
from the registered state in parallel with the tag compare. The pointer is
held as a mask of the lines at or after it. Besides the first four
candidates, the ranker gives the mask that follows each of them, so the next
value of the pointer is chosen by the miss count alone. A replay is a hit on
a line that a miss of the same group takes. The stall is registered before
it reaches the issue queue, which has a skid entry, and so does not fan out
combinationally.

The hits of each line, over the active lookups of the group, are held in a
register that is computed a cycle ahead. It is found from the group that the
stage takes next, compared with the line tags as the victims of this cycle
leave them. A stage that holds its job keeps its hits. After a replay none
of the remaining lookups hits, since the line of each replayed lookup has
gone to another tag.
A line is pinned when a lookup hits it or a miss takes it. Each lookup hits
at most one line, so this equals pinning the resolved hits and the victims.
The per-line hits and the inputs of the ranker are kept as nets for
stepping B.

The hit registers (``line_hit``) launch the ranker paths of stepping B. Their
mean clock arrival must therefore lie within 0.1 ns of the mean over the
other registers of the lookup loop. On the routed layout int8 at
ss_100C_1v60 the hit registers arrive at 4.731 ns on average and the others
at 4.714 ns, an offset of +0.017 ns (Power and area recovery for release
1.1, section 5).

The models of the lookup pipeline (luma_inter fetch unit protocol models,
section 6) fixed the following rules, which the RTL follows:

* A replayed hit is not pinned. The job keeps its other pins in the lookup
  stage and is looked up again in the next cycle, ahead of the next job. It
  enters the read queue only after the replay. A replay never replays.
* The loop also waits while the read queue is full. The read queue holds
  nine jobs, and a pin count has four bits.
* Hits, candidates and the pending count come from the registered state. A
  pin released, or a line made resident, at an edge counts from the next
  cycle.
* A line counts as pending from its lookup until its last beat. The miss
  queue and the record of outstanding slots therefore have exactly eight
  entries.

Stepping B removes the lines that any active lookup of the group hits from
the replaceable set at the input of the ranker. This takes one gate per line
on the registered per-line hits, so the ranker of stepping B starts from
registers, as in the base revision. The candidates are then the first lines
from the pointer that are neither pending, pinned nor hit. Miss m takes
candidate m, and the group waits while it has more misses than candidates,
as in the base revision.

This gives the victims and waits of the rule in the interface specification
(section 8.3). Removing the hit lines keeps the order of the others, so the
candidates that survive among the first eight are the first candidates of
the filtered order. A group with k misses hits at most 4 - k lines, because
its lookups are for distinct lines and no two lines hold the same tag. The
k-th filtered candidate therefore lies within the first four unfiltered
candidates whenever it exists. So k candidates survive there if and only if
the filtered order has k candidates. Both rules take the same k victims in
the same order and wait in the same cycles, and the pointer moves past the
same last victim. No victim holds a line that the group hits, so stepping B
does not replay. The lookup pipeline model checks that both forms agree in
all reachable states (luma_inter fetch unit protocol models, section 4).

A group has at most four lines, so no victim is taken past the fourth
candidate and no wait depends on the others. The loop therefore ranks only
the first four candidates, which gives the same victims and waits as eight
in both revisions.

6.3 Miss queue and fill writer
------------------------------

Misses enter the miss queue in loop order and leave on the fabric request
port. A record of the slots of the outstanding lines, in request order, tells
the fill writer where each returning line goes. A pending line becomes
resident at its sixteenth beat.

6.4 Banks
---------

The 8 KB of line data is held in eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
banks, with four samples per word. Row v of the line in slot s, with line
column cx, goes to bank group g = v[0] xor cx[0] (banks 4g to 4g + 3, one
word each) at address 8s + v[3:1]. A window row of ``FILTER_COLUMNS`` + 7
samples spans at most two horizontally adjacent lines. Their column
parities differ, so their words are always in different banks. Port 0 writes
fills and port 1 serves reads, so fills do not stall reads.

6.5 Read sequencer and line aligner
-----------------------------------

Jobs that leave the loop wait in order until all their lines are resident.
The read sequencer then reads one segment per cycle (both lines of the
window row, all eight banks) and releases the pins of the job after its last
segment. Read data are captured at the port-1 pins of each bank, and the
line aligner then selects the clipped samples.

7 Interpolator
==============

The horizontal filter processes one segment per cycle. The vertical filter
keeps the last eight horizontal rows of each column. It gives
``FILTER_COLUMNS`` outputs of one row when a column group of a horizontal row
from row 7 on arrives. A bi-predicted subblock holds the 64 samples of list 0
(8 bits each) until list 1 is filtered, and the rows are then averaged. An output queue decouples ``pred_ready``.
``seg_ready`` counts the rows that the segments in flight can still produce.

8 Hit-path latency
==================

The budget of the hit path is given in the following table, in edges.

========================================= =========== ===========
Stage                                     4 columns   8 columns
========================================= =========== ===========
Lookup loop                               1           1
Read issue to the banks                   1           1
SRAM read and capture at the bank         1           1
Transport and alignment                   1           1
Horizontal filter, first result           1           1
Horizontal rows 0 to 7 of every column    15          7
Vertical filter                           1           1
Rounding and output register              1           1
Total                                     22          14
========================================= =========== ===========

The port sees one more edge, at which ``pred_valid`` is sampled. The figure
in the interface specification is therefore 23 at four columns, against a
limit of 24.

9 Register block and crossings
==============================

All ``reg_*`` inputs are captured, and ``reg_rdata`` and ``reg_ack`` are
driven, by ``reg_clk`` flops. On a new request the port side captures
``reg_write``, ``reg_addr`` and ``reg_wdata`` into held words and then raises
a request level toward the core. The core synchronizes that level in two
flops and performs the access on its rising edge with the held words (a
qualified crossing). It captures the read word into a held word and raises
its acknowledge level. The port side synchronizes the acknowledge in two
flops, captures the held read word into ``reg_rdata`` and raises
``reg_ack``. The core drops its acknowledge after the request level falls.

No ``reg_clk`` flop is reset by ``rst_n``. A core reset clears only the core
side. Its acknowledge level then falls and reaches the port side through the
ordinary synchronizer. An asynchronous clear of a flop that running
``reg_clk`` logic samples could leave the port state advancing without
``reg_ack``, with the host and the block waiting on each other. The held
words have no reset.

All crossings are flop to flop and bounded by ``set_max_delay`` of 12.5 ns.

10 Clocks, resets and modes
===========================

The clocks are given in the following table.

=========== =========== ============================== ==========
Clock       Port        Functional                     Shift
=========== =========== ============================== ==========
``clk``     ``clk``     12.5 ns (80 MHz) or 11.111 ns  50 ns
                        (90 MHz), by speed grade
``reg_clk`` ``reg_clk`` 50 ns (20 MHz), asynchronous   50 ns
=========== =========== ============================== ==========

The block is delivered in two speed grades, which sign off the same layout.
The grade sets the core period, and with it the port budgets of ``clk``,
which are shares of the period. Both mode constraint files read the period
from the variable ``CORE_PERIOD_NS`` of the run and compute each budget as
its share, rounded up to the picosecond. The bound on the reset and
register-port crossings is one core period in both modes. The register
port and the shift mode keep their own 50 ns clocks and 25 ns budgets. The
budgets of each grade are given in the following table.

==================================== ====== ============ ============
``clk`` ports                        Share  80 MHz (ns)  90 MHz (ns)
==================================== ====== ============ ============
Command (``cmd_*``)                  35.2%  4.400        3.912
Fabric request (``fabric_req_*``)    50.0%  6.250        5.556
Fabric return (``fabric_rsp_*``)     54.4%  6.800        6.045
Prediction (``pred_*``)              40.0%  5.000        4.445
Motion (``motion_*``)                50.0%  6.250        5.556
Scan in the functional mode          50.0%  6.250        5.556
Reset and crossing bound             100%   12.500       11.111
==================================== ====== ============ ============

The layout is closed at 90 MHz. Synthesis and the flow read the 90 MHz
period, and the hand-off views are written for both grades.

The modes are ``func`` and ``shift``. Setup uncertainty is 375 ps and hold
uncertainty 50 ps in both. Timing is signed off at ss_100C_1v60 (setup and
hold) and ff_n40C_1v95 (hold), with 5% OCV.

The design contains 270 clock gates, each a ``clock_gate`` wrapper whose
test-enable pin is driven by ``scan_en``. Flop arrays, line tags and queues
are gated per entry or row, and pipeline stages per stage, by the enables
that already load them. Each SRAM port has a gate of its own, so that the
port is clocked only in cycles where its select is asserted. This is needed
because the macro's Liberty charges clock-pin energy on every edge, whether
the port is selected or not. On the routed layout int8, 14,647 of the 15,697
flops (93.3%) are behind a gate (Power and area recovery for release 1.1,
section 5).

Every flop is a scan flop. The chains keep to one clock domain, with fifteen
chains on ``clk`` and one on ``reg_clk``, and are stitched after global
placement. Each chain takes a stripe of the core by location. Within each
half of a stripe, the flops of one clock net, and so of one gate, follow each
other, and the groups are taken in serpentine order of their centres. A
shift path between two gated clocks has to meet the skew between them, and
stitching by location alone crossed between gates on most links and needed
hold buffers there. ``scan_mode`` bypasses the reset synchronizers. The last
flop of each chain reaches its ``scan_out`` port through an AND gate with
``scan_mode``. The port is thus low in the functional mode, whatever the
flop holds after reset.

11 Floorplan
============

The outline is derived from the synthesized netlist of the full design at
four filter columns, that of commit aa56d90 (First placement of the full
netlist, section 1). Its cells take 562,977 um2 (15,667 flops), scan
replacement of the flops adds 98,083 um2, and the ten SRAMs take 2,094,777 um2.
At 45% utilization these need 6.12 mm2. The core is a rectangle of 7,703
sites by 651 rows (3,543.4 x 1,770.7 um, 6.27 mm2, 2.00:1), in a die of
3,552.6 x 1,781.6 um. With taps and repair, the placed design comes to near
45% of this core.
The outline is held by the flow settings and fixed at RTL freeze. With the
lookup loop rework and the clock gates of release 1.1, the routed base
layout int8 holds 779,794 um2 of standard cells and fills 46.9% of the core,
against the plan of 45% and an aim of 46% (Power and area recovery for
release 1.1, sections 5 and 7). This is within the window of the floorplan
check, which is 2 points, or 3 once the clock tree and repair are in. The
aim would need about 57,000 um2 less of standard cells.

Global placement runs at a local density of 0.65. At 0.50 the cells spread
wider, and the longer nets took more repair buffers and a larger clock tree.

The regions of the core are given in the following table.

=========== ================= ==============================================
Region      x (um)            Contents
=========== ================= ==============================================
West        0 to 780          motion SRAMs at the north-west (MX) and
                              south-west (R0) corners, read ports toward the
                              centre; command decoder, neighbour unit, field
                              builder; lookup loop, miss queue and fill
                              writer at the mouth of the bank channel
Banks       780 to 2,880      banks 0 to 3 along the north edge (MX) and 4 to
                              7 along the south edge (R0), read ports facing
                              the central channel, 60 um between banks,
                              write ports facing 80 um strips along the edges
East        2,880 to 3,543    interpolator, prediction and motion outputs
=========== ================= ==============================================

Pins are placed by interface on their edges: command and fabric on the west,
prediction and motion on the east, and the register port, clocks and scan on
the south.

Signals route on met1 to met4. met5 carries the supply straps, which are the
power pins of the block. Its straps cross each SRAM with vias to the met4
supply pins of the SRAM. The clock enters at the centre of the south edge,
and a trunk carries it to the middle of the die before the tree fans out.
The clock gates of the SRAM ports are sinks of the register tree.
