.. ===========================================================================
.. design_review.rst : findings against the plan and their resolution
.. ===========================================================================

========================
luma_inter design review
========================

1 Findings
==========

The implementation plan was reviewed against the specification's
requirements by working concrete cases through it. The cases covered area
and pins against the floorplan, timing budgets across boundaries and
corners, clocks and power, and the hazards of the design. The findings are
listed in the following table, with the fix now in the plan and the test or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two uni-predicted subblocks that hit are looked up in consecutive
       cycles. The second one's first row leaves about 47 cycles after its
       lookup, because it waits 30 cycles behind the first, so a 24-cycle
       bound on every hit subblock fails in sustained traffic. A whole first
       row at four columns also needs 16 horizontal cycles, which an earlier
       18-cycle budget left out.
     - high
     - The 24-cycle bound applies to the depth of the hit path: lines hit,
       no earlier subblock in the fetch and filter path, prediction port
       ready. Queued subblocks follow at 30 cycles a list. The budget is 22
       cycles at four columns and 14 at eight (implementation plan, section
       8).
     - Testbench figures ``hit_latency_cycles`` and ``list_cycles`` of the
       workload run.
   * - R2
     - Four 8x8 CUs of a quad split, the last angular. Its corner belongs to
       the first CU, but the third CU's write-back replaced it in the above
       row and the second CU's replaced it in the left column. The first CU
       of every CTU loses its corner in the same way.
     - high
     - A diagonal store keeps, for every diagonal of the CTU, the one block
       that a later CU can still name as a neighbour, corners included
       (implementation plan, section 4).
     - Split-tree run of the testbench, with both cases as directed tests,
       and the motion-side unit testbench.
   * - R3
     - The core acknowledges a read and ``rst_n`` is asserted before the
       acknowledge reaches ``reg_clk``, so ``reg_ack`` rises with a cleared
       read word. In a second case, ``reg_rst_n`` clears the request after
       the core's first synchronizer stage saw it, and the core writes
       cleared address and data.
     - high
     - Held address, data and read words have no reset. A request cut by
       either reset completes or repeats with its own words (interface
       specification, section 2).
     - Reset runs of the testbench: each reset alone at each of the four
       handshake phases, in mid-traffic, and an access in the first cycle
       after each reset ends.
   * - R4
     - With address, data and read data wired straight between the
       ``reg_*`` ports and ``clk`` logic, a 25 ns port budget meets a 12.5 ns
       crossing bound and setup fails by about 13 ns in both directions.
     - high
     - Every ``reg_*`` input is captured, and ``reg_rdata`` and ``reg_ack``
       are driven, by ``reg_clk`` flops. Crossings are flop to flop.
     - Sign-off timing and crossings in both modes.
   * - R5
     - The group hits candidate 0 and misses twice. With hits masked and no
       re-ranking, the misses find no victim and stall on the same
       registered candidates every cycle, so the loop deadlocks. Re-ranking
       after the tag compare costs time and cells inside the frozen loop.
     - high
     - The base loop computes a hit bit per candidate in parallel with the
       32-tag compare. Stepping B ranks the remaining candidates. Its cells
       and slack were measured on the trial netlist.
     - Lookup-pipeline model with both rules, the directed replay test on
       both revisions, and the stepping B trial record.
   * - R6
     - From a cold cache, three groups of four misses in consecutive cycles
       allocate twelve lines, because candidates skip only pending lines, so
       twelve requests leave and an eight-entry fill record overflows.
     - high
     - The loop also waits while the outstanding lines plus the group's
       misses would exceed eight.
     - Lookup-pipeline model, and the testbench's cold-cache check of at most
       eight outstanding lines.
   * - R7
     - A motion SRAM at the north-west corner in R0 has its read data and
       read clock on the north boundary and its port-0 pins on the west
       boundary. The cache banks had 40 um gaps, and seven of eight
       read-address pins sit on each bank's east side.
     - medium
     - The motion SRAMs are placed north-west in MX and south-west in R0,
       with their read ports toward the centre and channels of 30 um or more
       on their die-facing sides. The banks are placed 60 um apart, and the
       read address is routed through the gaps.
     - Floorplan check in CI (orientation, keep-outs, pin sides) and the
       placed layout's picture and slack.
   * - R8
     - About 8,000 scan flops alone take 0.25 mm2. With taps, the first
       outline comes to about 46% by the sign-off measure.
     - medium
     - The core is sized from the measured cells, taps and macros at the
       first synthesis and fixed at RTL freeze.
     - Utilization check in CI on the placed design.
   * - R9
     - A picture has one inter CU, which loads line (0, 0) of reference 0.
       The buffer is then rewritten, or reference index 0 names another
       picture. The next picture's first CU with zero motion hits the old
       tag and is predicted from the old samples. No port could empty the
       cache.
     - high
     - The PICTURE command waits for every earlier CU and fill to finish and
       then empties all 32 lines before the next lookup (interface
       specification, section 4.3).
     - Testbench run with a rewritten buffer under the same tag.
   * - R10
     - A read is finishing and the last acknowledge synchronizer stage is 1.
       ``rst_n`` falls just before the next ``reg_clk`` edge. If ``rst_n``
       cleared that flop asynchronously, its output would change inside the
       setup window of the port logic, which could advance without raising
       ``reg_ack`` and leave host and block waiting on each other.
     - high
     - No ``reg_clk`` flop is reset by ``rst_n``. The core's acknowledge level
       falls with the core reset and reaches the port side through its
       ordinary synchronizer (implementation plan, section 9).
     - Core reset run of the testbench at each handshake phase, and the
       crossings check.
   * - R11
     - In stepping B, pins leave fewer than eight candidates. Nine queued
       jobs pin 31 lines and only line A is free. The next job hits A and
       misses X. One candidate and one miss do not stall, but stepping B
       leaves A out, so the miss has no victim.
     - high
     - Stepping B waits while fewer candidates remain than misses, with
       candidates recomputed every cycle from the registered state
       (interface specification, section 8.3).
     - Lookup-pipeline model, with the broken rule shown to fail, and a
       directed test on stepping B.

2 Review of the lookup loop rework
==================================

The rework of the lookup loop for stepping B (implementation plan, section
6.2) changes the architecture, so it was reviewed again against the
specification's requirements and the changed plan. Six groups of cases were
worked through the RTL and the restated stepping B rule. They covered pins,
the pending limit, picture start, reset and the pointer mask, the replay
state, and the restated rule at its limits.

The review used a unit testbench of the lookup loop in Verilator. It runs
the reworked loop beside the cycle reference, and stepping B beside its
survivor-rule form, each against a model of the rule in the interface
specification (section 8.3). It ran over 24 seeds of 200,000 to 1,000,000
cycles with asynchronous resets, and five broken copies of the loop failed
it. This unit testbench is not part of the repository.

The cases, their results and what covers each in the project are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Case
     - Result
     - Reason
     - Covered by
   * - L1
     - A line hit by one lookup of a group and released in the same cycle,
       pin counts near their limit, and a hit on a line that a miss of the
       same group takes.
     - holds
     - A group adds at most one pin to a line, and the read side releases
       at most one. At most nine jobs can pin a line, which fits in four
       bits. The base revision replays the hit, and stepping B leaves the
       line out of the ranker's input.
     - Lockstep against the cycle reference, and the testbench's cache run
       on both revisions.
   * - L2
     - Groups of one to four misses at the pending limit of eight, with a
       fill at the same edge.
     - holds
     - The wait is pending + k > 8 for each k, and a fill counts from the
       next cycle.
     - Lookup-pipeline model and the testbench's misses run.
   * - L3
     - Picture start in the same cycle as a fire, a replay, a stall or a new
       group.
     - holds
     - Picture start waits for an idle pipeline, so none of these coincide
       in the block. When they are forced at the loop's ports, the
       registered hits are zero in the next cycle, as the cleared tags are.
     - Assertion ``line_hit_ahead`` and the testbench's rewrite run.
   * - L4
     - The first cycles after reset, and a victim at line 31, after which the
       pointer mask is empty.
     - holds
     - The mask resets to all ones, the pointer at line 0, and an empty mask
       ranks as the full one does.
     - Lockstep against the cycle reference.
   * - L5
     - A replay with and without a waiting job, the waiting job taken, and a
       replay that stalls.
     - holds
     - The registered hits are zero during and after a replay and follow
       the next group otherwise.
     - Assertion ``line_hit_ahead`` and the testbench's cache run.
   * - L6
     - The restated stepping B rule with k misses and 0 to 4 - k hits among
       the first candidates, fewer than four replaceable lines, no
       survivor, every line pinned.
     - holds
     - The first k filtered candidates lie within the first four unfiltered
       ones, so victims, waits and pointer moves are those of the survivor
       rule.
     - Model variant ``lookup_stepping_b_restated`` and its broken forms,
       and the lockstep of the two stepping B forms.
   * - L7
     - The comment of the stepping B patch said that the ranker follows the
       tag compare.
     - minor
     - The patch reads the registered hits, as the plan says. The comment is
       corrected.
     - None needed, because the RTL was correct.

The rework is not formally proven equal to the cycle reference. A bounded
proof of the loop beside the reference reached three cycles in six minutes
and was stopped. The evidence is therefore simulation and the arguments
above.

3 Review of the 90 MHz speed grade plan
=======================================

The plan for the 90 MHz grade of both revisions was reviewed against the
specification's requirements before the work started. Four faults were
found and fixed in the plan. They are listed in the following table with
the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 90 MHz limits bound the longest ``set_max_delay`` of every mode
       to 11.111 ns, and both mode files bounded the reset and register
       port crossings at 12.5 ns, the shift mode included. The 90 MHz
       ``sdc`` check would fail in the shift mode.
     - high
     - Both mode files bound the resets and crossings at the grade's core
       period, which the run gives as ``CORE_PERIOD_NS``.
     - The ``sdc`` check of the 90 MHz configurations (longest max delay
       11.111 ns), first in the timing run on the release 1.1 layout.
   * - G2
     - Both grades sign off the same layout, and an area bar for each
       grade could pass one and fail the other on one layout.
     - medium
     - One bar of 800,000 um2 of standard cells stands in both base
       configurations, with the reason beside it.
     - The ``goals`` check of both base configurations.
   * - G3
     - ``--release`` fails on any open item. A 90 MHz miss listed as open
       would stop ``make signoff`` before the 80 MHz runs of stepping B.
     - medium
     - The 90 MHz runs take ``SIGNOFF_FLAGS_90``, empty while a 90 MHz item
       is open, and each follows the 80 MHz run of the same layout. Their
       exit status fails make only after every 80 MHz run.
     - ``make signoff``, whose 90 MHz runs end SIGNOFF OPEN while a 90 MHz
       item stands on the pending list.
   * - G4
     - Stepping B caught 26 of 30 drawn mutants, exactly the bar, so one
       more survivor in a redraw of the re-based patch would fail it.
     - medium
     - Each survivor of both revisions has a unit testbench in ``tests/``
       that fails with the mutant applied, landed before the ECO was
       redone.
     - ``make unit-tests-mutants`` in CI.

4 Review of the standard's angular prediction
=============================================

The field builder and the neighbour unit follow the AVS3 standard's motion
vector angular prediction for angular CUs up to 128x128 (interface
specification, section 5.3). The edge grows to 2M + 1 entries, M = W/4 +
H/4, and the field builder reads it twice, keeping only the chosen
direction's entries in 31 slots (plan, sections 4 and 5). The plan was
reviewed against the specification's requirements and the rule. Three faults
were found in the plan text and fixed. They are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The plan loaded the row above the CTU only at a new CTU to the
       right. An angular 128x64 CU at (0, 128) of a 1920x1088 picture would
       read A[0] = store[1] from the last CTU of the row above, and the
       next CTU's corner would come from a store never loaded.
     - medium
     - The plan states the load at the first CU of every new CTU, which is
       what the neighbour unit does.
     - The testbench's ``trees`` and ``workload`` runs, whose pictures
       have several CTU rows.
   * - A2
     - The plan gave above-right diagonals up to 94, which would address
       SRAM column 541 of a 512-word macro.
     - low
     - A CU lies inside its CTU, so the edge's diagonals run from -64 to
       64 and the column stays within 511. The plan states the range.
     - A calculation over every CU size and position in the review. No
       test targets the largest column.
   * - A3
     - The plan did not say what an angular CU with no kept direction, or
       an index past the last kept direction, gives.
     - low
     - The plan states both cases as the interface specification gives
       them.
     - ``field_builder_tb``, directed cases with none kept and indices 0 to
       7.

5 Review of the one-pass angular field builder
==============================================

With the edge read twice (section 4), an 8x8 angular CU took 32 cycles of
the field builder and a 16x8 or 8x16 CU 42, against the 15 and 30 cycles of
their subblocks at eight filter columns. The field builder now keeps a whole
edge of at most 31 entries from one stream, and an 8x8 CU resolves its one
subblock and writes back its three diagonals in one transfer (plan, sections
3.2, 4 and 5). The changed plan was reviewed against the list cycles of the
specification's requirements and of the interface specification (section
10), with the time per CU counted edge by edge for 8x8 CUs. The faults found
in the plan text and fixed are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Angular CUs of 8x8, 16x8 and 8x16 missed the list cycles (32.0
       cycles per subblock at both column counts for 8x8, 20.9 and 21.4 at
       eight columns for 16x8 and 8x16).
     - high
     - One pass for an edge that fits the slots, and the 8x8 CU resolved
       straight after its stream with a write-back run.
     - ``luma_inter_cycles_tb``, ten CU sizes at four and eight columns.
   * - B2
     - The next CU's ``begin`` is offered one cycle after the 8x8 CU's
       write-back. If the neighbour unit took both in one cycle, a new
       CTU's corner copy would take the store's write bus and the
       write-back would be lost.
     - medium
     - The neighbour unit holds ``begin_ready`` low while ``wb_valid`` is
       high.
     - ``field_builder_tb`` (a begin is never taken beside a write-back,
       and every write-back of a CU comes before the next begin), the
       testbench's ``trees`` and ``workload`` runs.
   * - B3
     - A write-back run writes the SRAMs only at its own column. An 8x8 CU
       on the bottom row of a CTU would leave its right bottom block out of
       the SRAMs, and the CTU row below would read a stale above entry.
     - medium
     - Such a CU sends its right bottom block again in a transfer of its
       own.
     - ``field_builder_tb``, which reports the missing transfer on a copy
       of the RTL without it.
   * - B4
     - While the resolved subblock waits for the queue, the next explicit
       CU could load its first job straight from the CU record and overtake
       it.
     - medium
     - The job bypass and the emission of a later CU wait until the
       resolved subblock has entered the queue.
     - ``field_builder_tb`` random traffic with the job and motion sides
       held back.

6 Review of the probe stream
============================

Back-to-back angular CUs of 128x128 gave 15.14 cycles per subblock at eight
filter columns, since the filter waited 44 cycles at each change of CU. The
field builder now takes only the nine probe entries in the first stream of a
two-pass CU, and the neighbour unit walks their indices (plan, sections 4
and 5). The changed plan was reviewed against the list cycles of the
interface specification (section 10), with the stretch without emission at
a change of CU counted against the subblocks held in the subblock queue and
the fetch path. The faults found in the plan text and fixed are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan held the second pass of a two-pass CU within the filter time
       of the whole CU. The figure that matters is the stretch without
       emission at a change of CU (366 cycles for 128x128 at a new CTU)
       against the 322 cycles of filtering held at eight columns.
     - high
     - The plan compares the stretch with the held filtering and gives the
       steps of a 128x128 CU. The first stream brings the nine probe
       entries alone, which leaves a stretch of 245 cycles.
     - ``luma_inter_cycles_tb``, five back-to-back 128x128 CUs at four and
       eight columns.

The changed plan also states two rules of the new stream, which the field
builder's unit testbench checks. ``begin_probe`` is asserted only on the
first begin of a CU with M of 16 or more, since a single-pass CU keeps its
whole edge in the slots. Each probe entry carries its index on the whole
edge, and the second stream starts at index 0 as before. The testbench fails
on copies of the RTL that hold ``begin_probe`` low, raise it on the second
begin, or move one probe index.
