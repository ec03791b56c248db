.. ===========================================================================
.. release.rst : release records and current state of luma_inter
.. ===========================================================================

=======================
luma_inter releases
=======================

1 Release
=========

Release 1.0 delivers ``luma_inter``, the luma inter-prediction block of a
1080p30 AVS3 decoder, in sky130hd at 80 MHz, in two revisions. The base
revision is the block as designed. Stepping B changes the victim choice of
the line cache (interface specification, section 8.3) through an ECO on the
routed base database, with the same pins, outline, supply straps, clock
tree and scan chains.

Release 1.0 is named by the commit it is built from, ``927dd83``. The
repository holds no tag for it. The commits after it up to ``55851be``
change only documents and run records (section 7).

Both revisions of release 1.0 were signed off. One ``make signoff`` run from
a clean checkout with an empty build folder ended with SIGNOFF PASS for both
sign-off configurations, under the release bars, and every check of the
project's own passed (section 2).

2 Clean-checkout run
====================

The run was made on a fresh clone of commit ``927dd83``, with
``build/`` an empty folder, ``HOME`` an empty temporary folder and only the
system paths in the environment. The command was the following.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release LAYOUT_THREADS=10

It ran from 03:26:33 to 06:53:29 UTC (206 min 56 s) and exited with status
0.
The steps and their times are given in the following table.

=================================== =========== =========== ============
Step                                Start (UTC) End (UTC)   Duration
=================================== =========== =========== ============
Synthesis                           03:26:33    03:27:01    28 s
Layout of the base, to GDS          03:27:01    03:31:43    4 min 42 s
Sign-off of the base                03:31:43    04:47:03    75 min
Own checks of the base              04:47:03    04:50:33    3 min 30 s
Hand-off views of the base          04:50:33    05:04:31    14 min
ECO layout, stepping B synthesis    05:04:31    05:06:25    1 min 54 s
Sign-off of stepping B              05:06:25    06:19:23    73 min
Stepping B checks and views         06:19:23    06:53:29    34 min
=================================== =========== =========== ============

The last row holds stepping B's own checks, the ECO's equivalence check and
its bad input, stepping B's views and the bad inputs of the view check. The
base revision's sign-off shared the machine with a CI trial and a check of
the last steps on the build of the earlier attempt (Release 1.0
clean-checkout run, section 2), which made it slower than the 59 min of
``signoff_5``.

The closing lines of the two sign-off runs are the following.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4515 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS luma_inter: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 4373 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS luma_inter_eco: 31 passed; not applicable: rebuilt, levels, faults

The record of the run (Release 1.0 clean-checkout run) gives the figures
of both sign-off runs against the recorded runs ``signoff_5`` and
``signoff_eco_2``.

3 Signed off
============

The sign-off command checks the function, logic, timing, layout and
decks of each revision, and compares the main figures with the recorded
runs. The figures of both revisions in the release run are given in the
following table.

================================ ================ ============= =============
Figure                           Requirement      Base          Stepping B
================================ ================ ============= =============
Checks passed                    all that apply   30            31
Setup slack, func, ss_100C_1v60  at least 0       +0.294 ns     +0.046 ns
Setup slack, shift, ss_100C_1v60 at least 0       +4.479 ns     +4.478 ns
Hold slack, ff_n40C_1v95         at least 0       +0.075 ns     +0.075 ns
Port register skew               sign-off limit   0.232 ns      0.230 ns
Cells added or moved by the ECO  at most 300      none          219 added
Routed utilization               45% planned      47.7%         47.7%
Power, typical workload          estimate         129.5 mW      129.4 mW
Static IR drop                   at most 3%       0.45%         0.45%
Line and branch coverage         90%              99.9%, 99.6%  99.5%, 98.5%
Mutants caught, all and control  85% and 70%      93.3%, 90%    93.3%, 90%
Router violations, DRC markers   none             0, 0          0, 0
================================ ================ ============= =============

In the base revision's run, the checks ``frozen``, ``rebuilt``, ``levels``
and ``faults`` do not apply. In stepping B's run, ``rebuilt``, ``levels``
and ``faults`` do not apply, and ``frozen`` holds the ECO to the base
layout. The figures of both runs equal those of the recorded runs within
the record check's 2%, and the slacks agree to the picosecond.

The project's own checks passed on both layouts, and each bad input failed
as intended. Stepping B's layout checks share the bad inputs of the base
revision's. The checks are listed in the following table.

=============================== ================ ==========================
Check                           Base             Stepping B
=============================== ================ ==========================
Floorplan and scan targets      pass             pass, on the routed DEF
Scan shift through 16 chains    pass             pass
Reset X on the final netlist    pass             pass
Reset X on the RTL              pass             not run
Lockstep with ``a443050``       11 of 11 runs    not applicable
Stepping B RTL forms lockstep   not applicable   11 of 11 runs
ECO netlist against its RTL     not applicable   proven, bad input fails
Views against the final DEF     pass             pass
=============================== ================ ==========================

4 Run and not run
=================

The following were not run or not checked in the release run.

- Metal density is not checked by the DRC deck, and no density fill is
  inserted. Filler cells close the rows.
- The SRAMs are black boxes in DRC and LVS, checked at their pins only.
- The proof of the final netlist against the RTL leaves 120 of 47,894
  compare points of the interpolator to 20,000 random cycles, with
  ``scan_en`` held at 0 and the scan outputs not compared. The ECO's own
  equivalence check proves stepping B's netlist whole.
- Power comes from a workload run without cell delays, so glitch power is
  left out.
- The Murphi models of the lookup protocol (``make model``) are outside
  ``make signoff`` and CI. They ran in a build folder of their own beside
  the release run, on the models of the release (7 min 28 s), and all nine
  verdicts passed, the five broken variants failing as intended.
- No hardened sub-block exists, so flat timing across a hierarchy does not
  apply.

5 Known weaknesses
==================

- Hold at ff_n40C_1v95 is thin, +0.075 ns in both modes and both revisions.
- Stepping B's setup margin is +0.046 ns at ss_100C_1v60.
- Under an ideal input edge, as in the timing models, ``scan_in[6]`` misses
  hold by 0.023 ns and ``fabric_rsp_data[10]`` by 0.006 ns at ff_n40C_1v95.
  The top level's drivers must add at least 0.03 ns there (integration
  notes, section 2).
- The clock of the hit register arrives 0.3 to 0.5 ns after the ranker's
  other registers, which costs the ECO's paths.
- Long SRAM inputs are buffered beside their pins (404 buffers), because
  the layout tool's antenna check does not count SRAM input pins as gates.
- Utilization is 46.9% placed and 47.7% routed against 45% planned.
- Slack through the SRAMs, power and IR drop rest on typical-only SRAM
  views and are estimates.
- One mutant of the lookup loop's ranker survives the testbench (testbench
  description, section 5).

6 Deliverables
==============

``make signoff`` writes each revision's views to its own folder. The views
of a revision must be used only with that revision's GDS and netlist. They
are listed in the following table.

=================================== ===================== =====================
File                                Base                  Stepping B
=================================== ===================== =====================
Folder                              ``build/handoff/      ``build/handoff/
                                    base/``               stepping_b/``
``luma_inter.gds``                  layout with the SRAMs same
``luma_inter.lef``                  abstract              same
``luma_inter.v``                    final netlist         ECO netlist
``luma_inter_CORNER.lib``           timing model at ss,   same
                                    tt and ff
``luma_inter_CORNER.spef``          parasitics at ss, tt  same
                                    and ff
``luma_inter_MODE_CORNER.sdc``      func and shift at ss, same
                                    tt and ff
=================================== ===================== =====================

The integration notes give the pins, supplies, clocks, test modes and the
differences between the revisions, among them the order of requests at the
fabric port that stepping B changes.

7 Commits after the run
=======================

The commits after ``927dd83`` up to ``55851be``, which adds this record,
change the following files only. None of them is read by a build or a check.

- this record and the record of the release run (Release 1.0
  clean-checkout run),
- the run table (``runs/runs.csv``),
- the README.

8 Release 1.1
=============

Release 1.1 recovers power and area in both revisions at unchanged
function, with the same pins, outline, supply straps and port timing. The
RTL gains 130 clock gates on existing enables, among them one for each SRAM
port, the scan chains are stitched by clock net, and the layout is placed
and repaired with new settings (Power and area recovery for release 1.1).
Every RTL change matches the cycle reference ``a443050`` at every port in
every cycle of every bench run, and stepping B is made anew by an ECO on the
release 1.1 base.

Both revisions are signed off by recorded whole runs on commit
``2b7c145``, stepping B with the frozen check's exceptions of ``cb222bb``.
They are ``signoff_6`` for the base (Recorded whole sign-off run of the
release 1.1 base) and ``signoff_eco_3`` for stepping B (Recorded whole
sign-off run of stepping B on the 1.1 base). Release 1.1 is named by
commit ``451dc91``, which adds these records. One ``make signoff`` run from
a clean checkout of that commit, with an empty build folder and under the
release bars, ended with SIGNOFF PASS for both sign-off configurations, 30
checks for the base and 31 for stepping B, with the lock and the recorded
figures compared, and every check of the project's own passed (Release 1.1
clean-checkout run). The next commit, ``c0fcb86``, changes only documents
and run records.

The figures of both releases are given in the following table.

=============================== ============== ============== ==============
Figure                          Target         Release 1.0    Release 1.1
=============================== ============== ============== ==============
Base power, workload            at most 119.0  129.5 mW       85.7 mW
Base standard-cell area         at most 785000 827,569 um2    779,794 um2
Base utilization                aim 46%        47.7%          46.9%
Base setup, ss_100C_1v60        at least 0     +0.294 ns      +0.363 ns
Base hold, ff_n40C_1v95         at least 0     +0.075 ns      +0.119 ns
Input hold, ideal edge, ff      at least 0     -0.023 ns      +0.190 ns
Stepping B setup                at least +0.10 +0.046 ns      +0.120 ns
Stepping B hold                 at least 0     +0.075 ns      +0.119 ns
Stepping B power                at most 119.0  129.4 mW       85.5 mW
Stepping B cells added          at most 300    219            163
=============================== ============== ============== ==============

The utilization aim of 46% is missed by 0.9 points. The macros take 33.4%
of the core, and the aim needs about 57,000 um2 less of standard cells. The
other weaknesses of release 1.0 in section 5 change as follows. Hold is
+0.119 ns, every input meets hold with an ideal edge, and the hit
registers' clock lies within 0.02 ns of the lookup loop's mean. Four mutants
survive and one is set aside (testbench description, section 5).

9 Release 1.2
=============

Release 1.2 adds a 90 MHz speed grade of both revisions, with the same
function, cycle counts, outline, layers and pins. One layout serves both
grades. It is closed at 90 MHz, with clock gates copied beside their
registers and 0.8 ns in hand on the paths that stepping B's patch
lengthens, and no RTL change (90 MHz speed grade, first closure runs).

Release 1.2 is released by the clean-checkout run ``release_4`` of commit
``78cb524`` (Release 1.2 clean-checkout run), which rebuilt both revisions
and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_90=
LAYOUT_THREADS=10`` in 192 min with exit status 0. Both revisions give
SIGNOFF PASS at 80 MHz under the release bars (30 and 31 checks), and
stepping B gives SIGNOFF PASS at 90 MHz (31 checks). The base revision's
90 MHz run ends SIGNOFF OPEN, so that grade of the base is delivered but
not signed off: it passes every check but the locked testbench's
``test=core_reset`` run and the three checks that depend on it, which fail
on a fault of the bench's register host at 11.111 ns and stand on the
pending list. Every figure of the four runs equals that of the recorded
runs ``signoff_7``, ``signoff_90_1``, ``signoff_eco_4`` and
``signoff_eco_90_1``: setup +1.050 and +0.244 ns for the base, +1.049 and
+0.244 ns for stepping B, hold +0.112 ns, 216 cells added by the ECO. The
project's own checks of both revisions pass, the ECO's routed netlist is
proven equal to the stepping B RTL in two legs (90 MHz speed grade, first
closure runs, section 7), and the view sets of both revisions at both
grades are built and checked.

10 Current design
=================

The current design follows the AVS3 standard's sample rounding and motion
vector angular prediction, and a register read across a core reset keeps
its word (commits ``9a5f15d`` to ``1ba7419``). Its field builder keeps an
angular CU's edge of at most 31 entries from one stream and resolves an 8x8
angular CU straight after it (commit ``ea52cd6``), and its first stream of
a longer edge brings only the nine probe entries (commit ``d9f3be5``), so
angular CUs of every size up to 128x128 meet the list cycles. Release 1.2's RTL does not follow the
standard's rounding and angular prediction. Its prediction samples and the
motion of its angular CUs can differ from the standard's, and every run of
the locked testbench fails on it (run ``bench_standard_1``).

The whole sign-off runs of the base revision end SIGNOFF PASS at both grades
with the locked testbench as it stands. Stepping B's runs fail at both
grades: seven inputs of its ECO gates in the candidate ranker are over the
slew limit, and at 90 MHz setup misses by 0.362 ns. These items stand in
``signoff/pending``. By the locked testbench alone stepping B at 90 MHz also
catches 25 of 30 mutants of the all draw, one fewer than the 26 required at
a release. The current design is not released, because stepping B is not
signed off and no clean-checkout release run was made.

The figures of the four whole runs are given in the following table. The
runs wrote their figures to the record instead of comparing them (List
cycles of 128x128 angular CUs and sign-off, section 4).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Base, 80 MHz
     - Base, 90 MHz
     - Stepping B, 80 MHz
     - Stepping B, 90 MHz
   * - Run
     - ``signoff_10``
     - ``signoff_90_4``
     - ``signoff_eco_7``
     - ``signoff_eco_90_5``
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 29 passed, electrical failed
     - SIGNOFF FAIL, 28 passed, electrical and slack failed
   * - Setup, ss_100C_1v60 (func)
     - +1.422 ns
     - +0.100 ns
     - +1.027 ns
     - -0.362 ns
   * - Hold and removal, ff_n40C_1v95
     - +0.090 ns
     - +0.090 ns
     - +0.090 ns
     - +0.090 ns
   * - Power, bench workload
     - 87.111 mW
     - 96.336 mW
     - 85.679 mW
     - 97.281 mW
   * - Standard-cell area
     - 705,972 um2
     - 705,972 um2
     - 706,880 um2
     - 706,880 um2
   * - Cells after synthesis, SRAMs aside
     - 43,576
     - 43,576
     - 43,367
     - 43,367
   * - ECO cells added
     - --
     - --
     - 126
     - 126
   * - Static IR drop
     - 0.33%
     - 0.37%
     - 0.33%
     - 0.37%
   * - Coverage, lines and branches
     - 100%, 99.79%
     - 100%, 99.79%
     - 99.63%, 98.93%
     - 99.63%, 98.93%
   * - Mutants, all and control draws
     - 90%, 95%
     - 90%, 95% (86.7% by the locked testbench alone)
     - 86.7%, 95%
     - 86.7%, 95% (83.3% by the locked testbench alone)
   * - List cycles, hit latency
     - 30, 23
     - 30, 23
     - 30, 23
     - 30, 23

The worst hold figure is a removal check of the register block's reset.

The checks outside sign-off are given in the following table. Each passed,
and each bad input that was run failed as intended.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Check
     - Result
     - Run
   * - Own checks of the base: floorplan, lockstep with both cycle
       references, scan shift, reset X, scan_en arrival
     - pass
     - own checks of ``layout_probe_1``
   * - List cycles of angular CUs of ten sizes, and of five back-to-back
       128x128 CUs, at four and eight filter columns
     - 30.00 and 15.00 for every size
     - ``cycles_after_2``
   * - ECO netlist against the stepping B RTL
     - EQUIVALENT in both legs (exit 0), bad input exit 2
     - ``equiv_eco_16``
   * - Hand-off views of both revisions at both grades
     - VIEWS PASS on all four sets, input hold +0.165 ns
     - ``handoff_probe_1``

Stepping B's own layout checks (floorplan, scan shift, netlist reset X and
scan_en arrival, ``make own-checks-stepping-b``) passed on the new ECO layout
with a scan_en slack of +14.274 ns, and the bad view sets
(``make handoff-bad handoff-input-hold-bad``) failed as they must.
