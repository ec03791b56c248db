.. ===========================================================================
.. models.rst : Murphi models of fetch unit fills and lookup loop
.. ===========================================================================

==========================================
luma_inter fetch unit protocol models
==========================================

1 Design
========

Two Murphi models check the fetch unit before its lookup loop is written in
RTL. ``model/fill_protocol.m`` contains the messages between the miss queue,
the fabric and the fill writer. ``model/lookup_pipeline.m`` contains the
lookup pipeline cycle by cycle, with both replacement rules of the interface
specification (section 8.3). Both are checked with the rumur model checker
by ``make model`` (``model/model.mk``), outside CI. Each run is limited to
five minutes, and a model that needs longer must be cut down.

2 Fill protocol model
=====================

Lines are empty, pending or resident. A lookup either hits a cached line and
pins it, or takes as its victim any line that is neither pending nor
pinned. The model therefore covers every victim choice of both replacement
rules. Misses leave the miss queue as requests. The fabric returns the lines
in request order, one beat at a time. The fill writer accepts each beat,
because ``fabric_rsp_ready`` is always high. Jobs read their line in order,
one row per step, and release the pin after the last row. A PICTURE command
empties the cache when nothing is in flight.

Any message that a state does not expect is an error. Jobs carry one line
each. The loop's timing, reset and the counters are left out.

3 Lookup pipeline model
=======================

One rule firing is one clock edge. Every decision reads the registered state,
and all updates take effect together. The model holds the following state:
the tags, line states, pin counts, pending count and replacement pointer, the
candidates with their hit bits, the replay register, the issue queue with its
skid entry, the lookup stage, the read queue and read sequencer, the miss
queue, the fill record and the fill progress. The fabric accepts requests and
sends beats in free cycles, and the interpolator's ``seg_ready`` is free as
well.

A job's group of distinct lines is chosen when the job loads the lookup
stage, because the issue queue and skid entry pass jobs on unchanged. The
line computation, banks, aligner, interpolator, reset, PICTURE and counters
are left out.

Three lines and four tags are the smallest size at which pins and pending
lines can leave a group without a victim. The fill model's read queue is
deeper than its pending limit, so that the limit binds. The sizes of both
models and of the block are given in the following table.

=================== ==== ====== =====
Parameter           Fill Lookup Block
=================== ==== ====== =====
Lines               4    3      32
Line tags           5    4
Candidates               2      8
Pending limit       2    2      8
Lines per group     1    2      4
Issue queue, skid        2 + 1
Read queue          3    2
Beats per line      2    2      16
Segments per job    2    2      30 or 15
=================== ==== ====== =====

Constants select the variant, and ``STEPPING_B`` selects the replacement
rule. Stepping B is modelled in two forms. With ``RANK_SELECT`` at 1, the hit
candidates are left out and the remaining ones are ranked, as the interface
specification states the rule. With ``RANK_SELECT`` at 2, the lines that the
group hits are removed from the replaceable set before the ranking, and miss
m takes candidate m. This is the form used in the RTL (luma_inter
implementation plan, section 6.2). ``RANK_SELECT`` at 0, ``SURVIVOR_STALL``,
``PENDING_STALL`` and ``HIT_FILTER`` each remove one mechanism, to show that
it is needed.

4 Properties
============

Each property is named as a failing run prints it. Model F is the fill
protocol and model L the lookup pipeline. The properties are listed in the
following table.

========= ============================================ ===== =================================
Class     Property                                     Model Meaning
========= ============================================ ===== =================================
Ownership one line per tag                             F, L  no two lines hold one tag
Ownership one fill per line                            F, L  a slot is filled by one line
Ownership pins count queued reads, looked-up jobs      F, L  pins equal the jobs that hold them
Ownership pinned lines keep their tag                  F, L  a pinned line is not replaced
Ownership read of a line that is not resident,         F, L  no read of a pending line
          line left the resident state during a read
Ownership return beat for a line that is not pending   F, L  fills write pending lines only
Data      read of another line's data                  F, L  every row read is the job's line
Data      return beat for another line                 F, L  the beat's line is the slot's tag
Order     return beat out of order                     F     beats arrive in row order
Order     jobs read out of order                       L     jobs finish in issue order
Limit     more than PENDING_LIMIT lines outstanding    F, L  at most the pending limit
Limit     line requested while outstanding             F, L  no line is requested twice
Limit     return beat with no line outstanding         F, L  no beat without a request
Limit     miss without a victim                        L     every miss has its own victim
Limit     hit replayed in stepping B                   L     no replay in stepping B
Rule      restated stepping B differs from the         L     both stepping B forms take the
          survivor rule                                      same victims and wait together
Progress  deadlock                                     F, L  some input changes the state
Progress  fills and reads drain, jobs finish           F, L  the oldest job can always finish
========= ============================================ ===== =================================

The deadlock check fails a state that every rule leaves unchanged. The
liveness properties require that from every reachable state the work can
drain (F), or the oldest job can reach its last read (L). In every state of a
stepping B variant, both stepping B forms are computed, whichever of them
drives the loop, and they are compared before the clock edge.

Cover points confirm that each stall, the skid entry, hits on pending
lines, replays and left-out hits are reached. A cover point that is not
reached fails the run.

5 Results
=========

``make model`` runs the rumur verifiers with four threads on the shared
build machine. A broken variant passes when it fails with the expected
message (``miss without a victim``, ``more than PENDING_LIMIT lines
outstanding``, ``deadlock`` or ``restated stepping B differs from the
survivor rule``). Its state count is taken at the first error, so it varies
between runs. The results are given in the following table.

============================================ ============ ========= ============ =========
Variant                                      Expected     States    Rules fired  Run time
============================================ ============ ========= ============ =========
fill_protocol                                no error     8,704     25,695       1 s
lookup_base                                  no error     326,658   6,630,448    159 s
lookup_stepping_b                            no error     285,888   5,800,744    141 s
lookup_stepping_b_restated                   no error     285,888   5,800,744    133 s
lookup_stepping_b_no_survivor_stall          no victim    11,691    137,888      1 s
lookup_stepping_b_restated_no_survivor_stall no victim    24,213    265,120      2 s
lookup_base_no_pending_stall                 outstanding  12,957    109,148      1 s
lookup_stepping_b_mask_only                  deadlock     12,368    135,200      1 s
lookup_stepping_b_restated_first_hit_only    forms differ 7,740     60,584       below 1 s
============================================ ============ ========= ============ =========

Both stepping B forms reach the same 285,888 states, and their victims and
waits agree in each of them.

6 Rules for the specification
=============================

The models need the following rules. Rule 9 confirms the rule of the
interface specification (section 8.3), and rule 10 that of the
implementation plan (section 6.2). The plan also states rules 1, 3, 5 and
6 and the replay order of rule 2 (section 6.2), and sets the read queue of
rule 3 to nine jobs and a pin count to four bits. Rules 4, 7 and 8 concern
the issue queue, the fill record and the read order, which the plan
describes only in outline (sections 6.1, 6.3 and 6.5).

1. A hit whose line becomes a victim of the same group (base revision) is
   not pinned. The job keeps the pins of its first lookup in the replay
   register and enters the read queue only after the replay.
2. The replay is looked up in the next cycle ahead of the lookup stage and
   waits under the same stalls as any group. All its lines miss, so a replay
   never replays.
3. The loop also waits while the read queue is full. The depth of the read
   queue must be stated. A pin count needs room for that depth plus the
   replay register. The case of rule 9 needs nine queued jobs at full size.
4. The issue queue pops only while the registered stall is low and the skid
   entry is empty, and the skid entry loads the lookup stage first. The
   model passes without the registered stall, which serves timing only.
5. Hits, candidates and the pending count are taken from the registered
   state. A pin released, or a line made resident, at an edge counts from the
   next cycle. A new pin and a release of one line at the same edge add up.
6. A line counts as pending from its lookup until its last beat, including
   while it waits in the miss queue. The miss queue and the fill record
   therefore need exactly eight entries each.
7. The fill record takes the victim's slot when the request is transferred,
   and the fill writer writes every beat to the slot at the head of the
   record.
8. Empty lines are candidates. A job starts to read only when all its lines
   are resident, and jobs read in order, so a job behind a pending line
   holds back later jobs that hit.
9. Stepping B waits while fewer candidates remain, after the hit candidates
   are left out, than the group has misses. The candidates are recomputed
   every cycle from the registered state, so the group proceeds once a pin
   is released.
10. Stepping B can take the lines that the group hits out of the
    replaceable set before the ranking. Miss m then takes candidate m, and
    the group waits while it has more misses than candidates. This gives the
    victims and waits of rule 9 whenever there are at least as many
    candidates as lines in a group. This holds because a group with k misses
    hits at most its size less k lines.

7 Counterexamples
=================

No error was found in the fill protocol, in either replacement rule or in
either form of stepping B. Each broken variant gives a counterexample, which
a directed test in ``tests/cases`` replays.

7.1 Stepping B without the survivor stall
-----------------------------------------

Jobs (A, B) and (A, C) leave A pinned in line 0 and C pending in line 2,
and B resident and unpinned in line 1. Job (D, B) then hits B and misses D.
Line 1 is the only candidate and holds the hit, so no candidate survives,
yet the count of candidates equals the count of misses and the loop
proceeds with no victim. With rule 9 the group waits until job (A, C)
releases line 0, and D takes it. The restated form fails in the same state
if its wait is taken from the count of replaceable lines before the hits are
removed, because no replaceable line is left once B is taken out. Test:
``model_stepping_b_no_survivor_stall.txt``.

7.2 Loop without the pending-limit stall
----------------------------------------

From an empty cache, job (A) misses and its request is accepted. Job (C, B)
then misses twice into the two free lines, and a third line is requested
while two are outstanding. At full size three jobs of four misses request
twelve lines. With the stall the second group waits until A completes.
Test: ``model_no_pending_stall.txt``.

7.3 Stepping B with a hit mask and no rank select
-------------------------------------------------

With A, B and D resident and unpinned and the pointer at A, job (C, A) hits
A and misses C. Candidate 0 holds the hit, so the masked miss has no victim
and the group waits. Nothing else changes the registered candidates, so it
waits forever. Ranking the surviving candidates gives C line 1. Test:
``model_mask_only_deadlock.txt``.

7.4 Restated stepping B with the first lookup's hit only
--------------------------------------------------------

Jobs (A), (A) and (B, C) leave A resident and unpinned in line 0, and B and
C pending and pinned in lines 1 and 2, with the pointer at line 0. Job (D, A)
then misses D and hits A with its second lookup. The survivor rule finds no
surviving candidate and waits. A restated form that takes out only the first
lookup's hit ranks line 0 and gives it to D, so the hit on A would be
replayed. Test: ``model_stepping_b_restated_first_hit_only.txt``.
