.. ===========================================================================
.. interface.rst : ports, commands, formats and registers of luma_inter
.. ===========================================================================

=====================================
luma_inter interface specification
=====================================

1 Design
========

``luma_inter`` predicts the luma samples of the inter-coded coding units (CUs)
of a 1080p30 AVS3 decoder. It takes CU commands from the syntax parser,
derives the motion of every 8x8 subblock, either from the command (explicit
motion) or from the motion of the neighbouring blocks (angular motion vector
prediction), fetches the reference samples through an 8 KB line cache, and
filters them into 8x8 prediction blocks for reconstruction. The motion of
every subblock is also sent to the motion store.

The behaviour at the ports and registers is specified fully enough to verify
the block from it, and all that is not stated is left to the implementation.
Sample values and motion are exact. The order of fabric requests follows
timing and is free within the rules of section 8.

2 Clocks and resets
===================

The block has two clock domains, which are asynchronous to each other. The
clocks are listed in the following table.

=========== ========= ============= ===========================================
Clock       Period    Reset         Ports
=========== ========= ============= ===========================================
``clk``     12.5 ns   ``rst_n``     command, fabric, prediction, motion
``reg_clk`` 50 ns     ``reg_rst_n`` register port
=========== ========= ============= ===========================================

Both resets are active low and asynchronous. Each is released inside the
block through a two-flop reset synchronizer on the clock of its domain. Let
e1 be the first rising edge of that clock at which the reset is sampled high,
and e2 and e3 the two edges after it. The logic of the domain leaves reset
after edge e2, and its ports can transfer from edge e3 on. While a domain
is in reset, none of its ports accepts or offers a transfer. ``cmd_ready``,
``fabric_req_valid``, ``fabric_rsp_ready``, ``pred_valid``, ``motion_valid``
and ``reg_ack`` are low.

2.1 Core reset (``rst_n``)
--------------------------

``rst_n`` resets the whole core. Every queued command, job, cached line and
outstanding fabric request is dropped, and the registers of section 9 return
to their reset values. The fabric, the parser, reconstruction and the motion
store share ``rst_n``, so no return beat of a dropped request arrives after
the reset. The first command after the reset must be a PICTURE command.

``rst_n`` does not reset any ``reg_clk`` flop. The register port keeps
running and holds a request until the core can serve it, as follows:

* A request whose ``reg_ack`` has not risen when ``rst_n`` is asserted is
  acknowledged once, without a retry by the host. The core may have
  performed it just before the reset, with its acknowledge still crossing to
  ``reg_clk``. In that case a write is undone by the reset, and a read
  returns the values before it. Otherwise the core performs the request
  after it leaves reset. A write then takes effect, and a read returns the
  values after the reset.
* A request whose ``reg_ack`` has already risen is complete. Its effect on a
  core register is undone by the reset. If ``reg_req`` is still high when the
  core leaves reset, the core may perform the access once more, so a write
  may take effect again.

In both cases a verifier must accept either outcome. Software writes its
configuration again after a core reset.

2.2 Register port reset (``reg_rst_n``)
---------------------------------------

``reg_rst_n`` resets only the ``reg_clk`` side of the register port. The core
keeps running. ``reg_ack`` falls, and a request in progress is abandoned. If
that request had already reached the core, the core may still perform it, with
the address and write data that were captured for it. The held address, write
data and read data words have no reset, so an abandoned request cannot
perform an access with cleared words. After the reset the port samples
``reg_req`` from edge e3 on. A ``reg_req`` still high at e3 is taken as a new
request, so the access may be performed twice. Its acknowledge waits until the
core has finished the abandoned access.

3 Ports
=======

All ports on ``clk`` are sampled and driven at the rising edge of ``clk``.
The ports are listed in the following table.

====================== ====== ===== ===== ===========================================
Port                   Dir    Width Edge  Description
====================== ====== ===== ===== ===========================================
``clk``                in     1     south core clock
``rst_n``              in     1     south core reset, active low
``cmd_valid``          in     1     west  command beat valid
``cmd_ready``          out    1     west  command beat accepted
``cmd_data``           in     64    west  command beat (section 4)
``fabric_req_valid``   out    1     west  line request valid
``fabric_req_ready``   in     1     west  line request accepted
``fabric_req_addr``    out    32    west  line address (section 8)
``fabric_rsp_valid``   in     1     west  return beat valid
``fabric_rsp_ready``   out    1     west  return beat accepted
``fabric_rsp_data``    in     128   west  one line row, 16 samples
``pred_valid``         out    1     east  prediction row valid
``pred_ready``         in     1     east  prediction row accepted
``pred_data``          out    64    east  8 samples of one row (section 7.4)
``pred_x``             out    8     east  subblock column, in units of 8 samples
``pred_y``             out    8     east  subblock row, in units of 8 samples
``pred_row``           out    3     east  row within the subblock
``pred_last``          out    1     east  last row of the subblock
``motion_valid``       out    1     east  subblock motion valid
``motion_ready``       in     1     east  subblock motion accepted
``motion_data``        out    78    east  subblock motion (section 6)
``reg_clk``            in     1     south register port clock
``reg_rst_n``          in     1     south register port reset, active low
``reg_req``            in     1     south request (four-phase)
``reg_write``          in     1     south 1 for a write
``reg_addr``           in     8     south byte address
``reg_wdata``          in     32    south write data
``reg_rdata``          out    32    south read data
``reg_ack``            out    1     south acknowledge (four-phase)
``scan_en``            in     1     south scan shift enable
``scan_mode``          in     1     south scan test mode
``scan_in``            in     16    south scan chain inputs
``scan_out``           out    16    south scan chain outputs
====================== ====== ===== ===== ===========================================

Every valid/ready port transfers one beat at a rising edge at which both
signals are high. A sender keeps its valid high and its data stable until the
beat is transferred. The block never drops a valid before the transfer.

In the functional mode ``scan_en`` and ``scan_mode`` are low. Scan is
described in section 11.

4 Command port
==============

4.1 Command beats
-----------------

Each beat carries one command. Bits 63 and 62 give its opcode. The opcodes
are listed in the following table.

======= ========= ===========================================================
Opcode  Name      Meaning
======= ========= ===========================================================
0       PICTURE   start of a picture, with its size and reference buffers
1       CU        one coding unit
2       MOTION    the motion of one list of the explicit CU before it
3       reserved  dropped, and ERROR bit 0 is set, unless the beat is
                  taken as motion (section 4.2)
======= ========= ===========================================================

The fields of a PICTURE beat are given in the following table.

========= ============= =====================================================
Bits      Field         Meaning
========= ============= =====================================================
10:0      width         picture width in samples, a multiple of 8, 8 to 1920
21:11     height        picture height in samples, a multiple of 8, 8 to 1088
37:22     l0_buffer     reference buffer of list 0, reference index k in
                        bits 25+4k to 22+4k
53:38     l1_buffer     reference buffer of list 1, reference index k in
                        bits 41+4k to 38+4k
61:54     reserved      ignored
========= ============= =====================================================

The fields of a CU beat are given in the following table.

========= ================== ================================================
Bits      Field              Meaning
========= ================== ================================================
7:0       x8                 left column, in units of 8 samples
15:8      y8                 top row, in units of 8 samples
18:16     log2_width         log2(width) - 3, 0 to 4 (8 to 128 samples)
21:19     log2_height        log2(height) - 3, 0 to 4
23:22     kind               0 intra, 1 explicit, 2 angular, 3 reserved
25:24     lists              explicit CUs: bit 24 list 0 used, bit 25 list 1
                             used
28:26     angular_index      angular CUs: which kept direction is used
29        left_avail         angular CUs: marks the left column
30        above_avail        angular CUs: marks the above row
31        corner_avail       angular CUs: marks the above-left corner
36:32     below_left_count   angular CUs: number of below-left entries marked,
                             at most 31 of the W/4 (section 5.3)
41:37     above_right_count  angular CUs: number of above-right entries marked,
                             at most 31 of the H/4 (section 5.3)
61:42     reserved           ignored
========= ================== ================================================

The fields of a MOTION beat are given in the following table.

========= ========= =========================================================
Bits      Field     Meaning
========= ========= =========================================================
13:0      mvx       horizontal motion, quarter samples, two's complement
27:14     mvy       vertical motion, quarter samples, two's complement
29:28     refidx    reference index
61:30     reserved  ignored
========= ========= =========================================================

4.2 Command order
-----------------

A picture starts with a PICTURE beat, and its CUs follow in decoding order.
The CTUs of 128x128 samples come in raster order, and the CUs of a CTU in
the z-order of its coding tree of quad, binary and extended quad splits.
Each CU lies inside the picture, and each sample of the picture belongs to
exactly one CU, intra CUs included.

An explicit CU is followed by one MOTION beat for each list it uses, list 0
first. The beat after an explicit CU that uses a list is always taken as the
motion of that list. If its opcode is not MOTION, as for a PICTURE, CU or
reserved beat, ERROR bit 1 is set and no other bit. The beat is still used
as the motion. A MOTION beat that no CU expects is dropped and sets ERROR
bit 1. An explicit CU that uses neither list has no MOTION beat and is
processed as an intra CU.

A CU of kind 3 sets ERROR bit 0 and is processed as an intra CU.

4.3 PICTURE
-----------

A PICTURE beat is accepted like any other beat, without waiting for earlier
CUs to finish. The block then takes no further beat until all earlier CUs
have left the prediction and motion ports, all fabric requests have returned
their beats, and the neighbour motion has been written. It then records the
picture size and buffers and empties all 32 cached lines, so no line of an
earlier picture can hit. The first lookup of the new picture comes after
this. The PICTURE beat is the only way to empty the cache, and it must be
sent whenever a reference buffer has been rewritten or a reference index
names another buffer.

5 Motion derivation
===================

5.1 Motion field
----------------

The block keeps the motion of the picture at a grain of 4x4 samples. When a
CU has been processed, each of its 4x4 blocks holds the motion of the 8x8
subblock that contains it. An intra CU holds unavailable motion. Motion is
a pair of list entries, each with an available bit, a reference index and a
motion vector.

5.2 Explicit CUs
----------------

Every subblock of an explicit CU takes the motion of the MOTION beats. A list
that the CU does not use is unavailable, with its other fields zero.

5.3 Angular CUs
---------------

An angular CU of W x H samples at (x0, y0), with W and H from 8 to 128,
derives the motion of its subblocks by the motion vector angular prediction
of the AVS3 standard. Let M = W/4 + H/4, and let subblock (i, j) be column i
and row j of the CU's 8x8 subblocks.

**Entries.** The prediction reads up to 2M + 1 entries from the motion
field, each the 4x4 block at one position along the left or top edge of the
CU. For k from 0 to M - 1 the entries are laid out as in the following
table.

========== ======== =================== =====================================
Entry      Block    Position            Exists when
========== ======== =================== =====================================
M - 1 - k  L[k]     (x0 - 4, y0 + 4k)   x0 > 0
M          corner   (x0 - 4, y0 - 4)    x0 > 0 and y0 > 0
M + 1 + k  A[k]     (x0 + 4k, y0 - 4)   y0 > 0
========== ======== =================== =====================================

L[0] to L[H/4 - 1] form the left column and the others the below-left column,
which is therefore W/4 entries long. A[0] to A[W/4 - 1] form the above row and
the others the above-right row, which is H/4 entries long. The marks of the CU
beat apply to the entries as follows:

* left_avail marks L[0] to L[H/4 - 1]
* below_left_count marks that many entries from L[H/4] on
* corner_avail marks the corner
* above_avail marks A[0] to A[W/4 - 1]
* above_right_count marks that many entries from A[W/4] on

An entry is available when it exists, is marked and holds motion (at least
one available list). The parser marks an entry only when its CU has already
been processed in the current picture.

**Directions.** Each of the five directions gives the entry that subblock
(i, j) takes. The directions are listed in order in the following table.

========= ================= =================================================
Direction Name              Entry of subblock (i, j)
========= ================= =================================================
0         horizontal        L[2j]
1         vertical          A[2i]
2         horizontal-up     entry M + 2i - 2j, the corner when i = j
3         horizontal-down   L[2i + 2j + 2]
4         vertical-right    A[2i + 2j + 2]
========= ================= =================================================

**Pruning.** A direction is kept when one of its pairs of entries differs.
The pairs are judged before the gap fill. A pair differs when both entries
are available and their motion differs in a field of either list. The pairs
of each direction are given in the following table.

========= ================== =================================================
Direction Condition          Pairs
========= ================== =================================================
0         x0 > 0             L[0] and L[H/8]
1         y0 > 0             A[0] and A[W/8]
2         x0 > 0 and y0 > 0  L[0] and the corner, or A[0] and the corner
3         x0 > 0             L[H/8] and L[H/4], or L[H/4] and L[H/4 + W/8]
4         y0 > 0             A[W/8] and A[W/4], or A[W/4] and A[W/4 + H/8]
========= ================== =================================================

**Gap fill.** The gap fill then runs in entry order over the entries that
exist, that is the left entries from the bottom up, then the corner, then
the above entries from the left. An unavailable entry before the first
available one takes list 0 with reference index 0 and zero motion, with
list 1 unused. A later unavailable entry takes the entry just before it, as
filled.

**Selection.** angular_index selects the kept direction at that position,
counted from 0 in the order of the table. Each subblock takes the whole
entry, both lists, so subblocks of one angular CU can be uni-predicted from
either list or bi-predicted.

The standard's parser sends no index beyond the last kept direction and no
angular CU without a kept direction. For a larger index the block selects
the last kept direction. With no direction kept, every subblock takes list 0
with reference index 0 and zero motion.

Angular CUs of every size up to 128x128 are derived this way, and an 8x8
angular CU follows the same rule.

5.4 Subblock order
------------------

The subblocks of a CU are processed in raster order, row 0 from left to
right, then row 1, and so on. The same order holds for the motion port, for
the prediction port and for the jobs inside the block.

6 Motion port
=============

The motion port carries one beat for each 8x8 subblock of each CU, intra
CUs included, in CU order and subblock order. The fields of a beat are given
in the following table.

========= ============ ======================================================
Bits      Field        Meaning
========= ============ ======================================================
13:0      l0_mvx       list 0 horizontal motion, quarter samples
27:14     l0_mvy       list 0 vertical motion, quarter samples
29:28     l0_refidx    list 0 reference index
30        l0_avail     list 0 is used
44:31     l1_mvx       list 1 horizontal motion
58:45     l1_mvy       list 1 vertical motion
60:59     l1_refidx    list 1 reference index
61        l1_avail     list 1 is used
69:62     y8           subblock row, in units of 8 samples
77:70     x8           subblock column, in units of 8 samples
========= ============ ======================================================

An unavailable list has all its other fields zero. The order between motion
beats and prediction rows is free.

7 Prediction
============

7.1 Reference samples
---------------------

Reference picture b is a buffer of samples S_b(x, y), 8 bits each, for x from
0 to width - 1 and y from 0 to height - 1. A sample outside the picture takes
the value of the nearest sample inside it: S(x, y) reads S(clip(x, 0,
width - 1), clip(y, 0, height - 1)).

7.2 Filter
----------

A list with motion (mvx, mvy) and reference index r reads buffer
b = lX_buffer[r] of the current PICTURE. The integer position of subblock
(x8, y8) is xi = 8 x8 + (mvx >> 2) and yi = 8 y8 + (mvy >> 2), with an
arithmetic shift, and the phases are px = mvx & 3 and py = mvy & 3. Tap k of
a filter applies to the sample at offset k - 3. The 8-tap filter of each
phase is given in the following table.

===== ======================================
Phase Taps 0 to 7
===== ======================================
0     0, 0, 0, 64, 0, 0, 0, 0
1     -1, 4, -10, 57, 19, -7, 3, -1
2     -1, 4, -11, 40, 40, -11, 4, -1
3     -1, 3, -7, 19, 57, -10, 4, -1
===== ======================================

For window rows r from 0 to 14 and columns c from 0 to 7 the horizontal pass
gives h(r, c) = sum over k of tap(px, k) S(xi + c + k - 3, yi + r - 3), kept
exact. For rows n and columns c from 0 to 7 the vertical pass gives
v(n, c) = sum over k of tap(py, k) h(n + k, c), also exact.

Each list of a subblock is rounded and clipped to an 8-bit sample on its own,
p(n, c) = clip((v(n, c) + 2048) >> 12, 0, 255), with an arithmetic shift.
This equals the standard's (sum + 32) >> 6 where one phase is fractional, and
a copy of the reference sample where neither is.

7.3 Output
----------

A uni-predicted subblock outputs p of its list. A bi-predicted subblock
outputs (p0 + p1 + 1) >> 1, where p0 is the sample of list 0 and p1 that of
list 1. An intra CU gives no prediction.

7.4 Prediction port
-------------------

Each predicted subblock gives eight beats, rows 0 to 7 in order, in CU order
and subblock order. ``pred_data`` bits 8c + 7 to 8c hold the sample of column
c. ``pred_x`` and ``pred_y`` hold x8 and y8 of the subblock, ``pred_row``
holds the row, and ``pred_last`` is high on row 7.

8 Fabric port
=============

8.1 Lines
---------

The cache holds lines of 16x16 samples of one reference buffer. Line (b, cx,
cy) holds S_b(16 cx + u, 16 cy + v) for u and v from 0 to 15. A subblock list
needs the lines that hold the clipped positions of its 15x15 window, which
covers columns xi - 3 to xi + 11 and rows yi - 3 to yi + 11. This is one, two
or four lines.

8.2 Requests
------------

A request carries the address of one line, which the fabric decodes. The
address is laid out as in the following table.

========= ============ ======================================================
Bits      Field        Meaning
========= ============ ======================================================
7:0       zero         a line is 256 bytes
14:8      cx           line column
21:15     cy           line row
25:22     buffer       reference buffer
31:26     base         FABRIC_BASE bits 31 to 26
========= ============ ======================================================

The fabric returns each requested line as 16 beats of 128 bits, in request
order, row v = 0 first. Bits 8u + 7 to 8u of a beat hold the sample of column
u. Lines may follow each other without a gap, and beats of a line may have
gaps.

The block keeps the following rules, which a verifier checks:

* Every request is for a line that a job accepted by the block needs and
  that is not in the cache at the time of the lookup.
* At most eight lines are outstanding. A line is outstanding from the edge
  that transfers its request until its sixteenth beat, so a beat at that edge
  is its first.
* A line is never requested while it is outstanding.

``fabric_rsp_ready`` is high whenever the core is out of reset. A beat that
arrives while no line is outstanding is dropped and sets ERROR bit 3.

8.3 Replacement
---------------

The cache has 32 lines. Each line is empty, pending (requested, not yet
complete) or resident, and has a pin count of accepted jobs that have yet to
read it. A replacement pointer names one line.

Each job's distinct lines are looked up together, in one cycle, as a group.
The group of list 0 of a subblock is looked up before that of list 1. A line
of the group hits when a pending or resident line holds it. The candidates
are the first eight lines, in order from the pointer, that are neither
pending nor pinned, taken from the state before the group. The misses take
victims from the candidates in the order top-left, top-right, bottom-left,
bottom-right.

* **Base revision.** Miss m takes candidate m. When that candidate holds a
  line that the same group hits, the hit is replayed: it is looked up again
  in the next cycle, misses then, and the line is fetched again.
* **Stepping B.** Candidates that hold a line that the group hits are left
  out, and miss m takes the m-th of the remaining candidates. No hit is
  replayed.

The group waits, and nothing changes, while it has more misses than victims,
or while the outstanding lines plus its misses would exceed eight. The group
also waits while nine jobs that have been looked up have yet to finish reading
their lines. A victim
becomes pending with its new line, and is pinned by the group. Each hit is
pinned. The pointer moves to the line after the last victim. A pin is
released when the job has read its last row. A pending line becomes resident
at its sixteenth beat.

The order of requests and the choice of victims follow timing. A verifier
checks the rules of section 8.2 and the prediction, not the request order.
Two jobs that need the same line are both served from one fetch unless the
line is evicted between them. A job that needs a pending line waits for its
fill.

9 Register port
===============

9.1 Protocol
------------

The register port uses a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
them until ``reg_ack`` rises. It then lowers ``reg_req``. The block lowers
``reg_ack`` after ``reg_req`` is low, and the host raises the next request
only after ``reg_ack`` is low. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high and holds its value until the next read is acknowledged.

The request crosses to ``clk`` and is performed by the core, so an access
takes a few cycles of both clocks.

9.2 Registers
-------------

Addresses not listed read zero and ignore writes. Counters count in ``clk``
cycles or events, wrap at 2^32 and are cleared by ``rst_n``. The registers
are listed in the following table.

======= ================= ====== =========== =================================
Address Name              Access Reset       Contents
======= ================= ====== =========== =================================
0x00    ID                RO     0x4C550001  block identifier
0x04    STATUS            RO     0x00000001  bit 0: the core is idle
0x08    FABRIC_BASE       RW     0x00000000  bits 31:26 give request address
                                             bits 31:26; other bits read 0
0x0C    ERROR             W1C    0x00000000  bits 0, 1 and 3 sticky
                                             (section 9.3)
0x10    CU_COUNT          RO     0           CU beats accepted as commands
                                             (a beat taken as motion is not
                                             counted)
0x14    SUBBLOCK_COUNT    RO     0           prediction beats with pred_last
0x18    HIT_COUNT         RO     0           lookups that hit and are not
                                             replayed
0x1C    MISS_COUNT        RO     0           lines requested
0x20    REPLAY_COUNT      RO     0           lookups replayed
0x24    STALL_COUNT       RO     0           cycles a group waited for
                                             victims or the pending limit
0x28    COUNTER_CONTROL   WO     0           writing 1 to bit 0 clears the
                                             counters; reads 0
======= ================= ====== =========== =================================

The idle bit is high when no command, job, fill or output is in progress.
An explicit CU whose MOTION beats have not all arrived is in progress.

A write to FABRIC_BASE applies to the requests offered after the core
performs it. A request already offered keeps its address.

9.3 Errors
----------

The ERROR bits are listed in the following table. Each is set by its event
and cleared by writing 1 to it.

=== ========================================================================
Bit Event
=== ========================================================================
0   a reserved beat not taken as motion, or a CU of kind 3
1   a MOTION beat that no CU expects, or another beat where one is expected
2   no event, reads 0
3   a fabric return beat with no line outstanding
=== ========================================================================

10 Timing figures
=================

**Front end.** For an explicit CU on an idle block, the job of its first
subblock enters the lookup stage F = 3 edges after the last beat of the CU
is transferred. The lookup stage is the register that holds a group while it
is compared with the tags.

**Hit latency.** For a uni-predicted subblock whose lines all hit, with no
earlier subblock in the fetch and filter path and ``pred_ready`` high, the
hit latency is counted in edges from its entry into the lookup stage to the
first edge at which ``pred_valid`` is sampled high for it. It is at most 24
(23 at four filter columns). A verifier that sees only the ports takes it as
the edges from the last command beat to the first prediction row, minus F.

**List cycles.** With lines hitting and the ports ready, the block filters
one list of a subblock in 30 cycles at four filter columns (15 at eight).
Bi-prediction takes two lists.

11 Scan
=======

In scan mode (``scan_mode`` high) the reset synchronizers pass ``rst_n`` and
``reg_rst_n`` straight through, so the resets are controlled from the ports.
The ports can then transfer from the first edge at which the reset is sampled
high. While ``scan_en`` is high, each flop shifts in one of 16 chains, from
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are clocked by ``clk`` and
chain 15 by ``reg_clk``. Clock gates are enabled during shift. In the
functional mode ``scan_out`` is low. Chain lengths are given with the
layout's hand-off views.
