.. ===========================================================================
.. standard_mends_1.rst : standard's rounding and angular prediction
.. ===========================================================================

===================================================================
Standard's sample rounding and angular prediction, and a reset read
===================================================================

1 Failures
==========

The testbench was brought to the AVS3 standard: its reference model rounds
each list of a subblock to a sample on its own and derives angular motion by
the standard's motion vector angular prediction, its stimulus marks the
standard's neighbour extents and sends angular CUs of 128 samples, and its
register host keeps each access's result. On the release 1.2 RTL (commit
``d358f05``) every one of its eleven runs failed at 12.5 ns (``make bench``,
run ``bench_standard_1``):

.. code-block:: text

   workload     FAIL  BENCH FAIL prediction row mismatch
   bipred       FAIL  BENCH FAIL prediction row mismatch
   ...
   scenarios    FAIL  BENCH FAIL prediction row mismatch

Three faults lay behind this, one of them found by reasoning about the reset
net rather than by a failing run.

* Rounding. The interpolator kept q = (v + 32) >> 6 of the vertical sum and
  gave clip((q + 32) >> 6) for one list and clip((q0 + q1 + 64) >> 7) for
  two, where the standard rounds and clips each list, p = clip((v + 2048) >>
  12), and averages (p0 + p1 + 1) >> 1. One list with v = 4096a + 2020 gave
  a + 1 for a, and two lists with v0 = -409,600 and v1 = 819,200 gave 50 for
  100.
* Angular prediction. The field builder followed a rule of the design's own:
  a 2H/4 below-left column, a diagonal direction through the corner, two
  directions one 8x8 block short, pruning by comparison with subblock (0, 0),
  a fill that broadcast the first available entry, and a 64-sample limit with
  ERROR bit 2. In a 64x64 picture, the 16x16 angular CU at (16, 16) with
  index 4 took the CUs at (16, 8), (24, 8), (24, 8) and (32, 8), where the
  standard takes (24, 8), (32, 8), (32, 8) and (40, 8).
* Register read across a core reset. The read clock gate's enable was
  ``request_synced & ~acknowledge_level``, two flops that ``rst_n`` clears
  through different leaves. If ``acknowledge_level`` clears first after a
  performed read, the enable pulses across a clock edge and the unreset held
  word reloads while the counters clear.

2 Fixes
=======

The interpolator rounds and clips each list at its vertical stage with a
128-sample bias that keeps the sum in its 22-bit adder, holds list 0 in 8
bits per column and averages at the output, with no stage added. The field
builder reads an angular CU's edge twice: the first pass compares a chain of
nine probe entries that holds every pair of the rule, the second fills gaps
in entry order and keeps only the chosen direction's entries in 31 slots.
The neighbour unit streams the 2M + 1 entries with 8-bit indices, and ERROR
bit 2 has no event. The register block takes ``request_idle``, a flop reset
low that loads ``~request_synced``, in place of ``~acknowledge_level``, so
that a reset can only lower the enable. The port side's held-word load,
which two port-reset flops fed in the same way, takes ``port_idle``. The plan
change was reviewed (design review, section 4).

3 Results
=========

On the mended RTL (commit ``9a5f15d`` and the two following) ten of the
eleven locked runs pass (run ``bench_standard_2``). The errors run stops at
the bench's own model check:

.. code-block:: text

   errors       FAIL  BENCH FAIL bench set-up: error model out of step
   [425513000] error: all events

At its "all events" step the bench expects ERROR bit 2 after an angular CU of
128x128, which its own model, like the interface specification (section
9.3), leaves clear, so no RTL can pass it. A copy of the bench with that one
expectation set to bits 0, 1 and 3 (``tests/cases/bench_errors_all_events.patch``)
passes every run of both revisions at 12.5 ns and 11.111 ns (``make
bench-mended``, 44 of 44). Sign-off's bench, coverage and mutants on the copy
(``make signoff-mended`` and ``make signoff-mended-stepping-b``) gave the
figures in the following table.

============================== ============ ============
Figure                         Base         Stepping B
============================== ============ ============
Bench runs                     15 of 15     15 of 15
Line coverage                  99.92%       99.53%
Branch coverage                99.54%       98.63%
Mutants caught, all draw       28 of 30     27 of 30
Mutants caught, control draw   18 of 20     18 of 20
============================== ============ ============

Survivor 90 is new. It raises the second begin of an angular CU at the first
entry of the first stream, which moves only the start of the second stream.
``field_builder_tb`` catches it, and the other survivors keep their unit
benches under the numbers of the new draw.

Each mend has a unit testbench that fails on the release 1.2 RTL and passes
on the mended one: ``interpolator_tb`` (the three worked cases and 512 random
subblocks), ``register_block_tb`` (the reset flops cleared in each order
around a clock edge during a HIT_COUNT read, failing with 0x145 for 0x141)
and ``field_builder_tb`` (the standard's rule with a neighbour model that
follows write-backs).

Synthesis of the mended RTL (run ``synth_standard_1``) against release 1.2
is given in the following table, with cells as sign-off's size check counts them. The field builder's 31 slots replace the
65-entry edge array, and the hold buffer halves.

======================= ============ ============
Figure                  Release 1.2  Mended
======================= ============ ============
Cells                   47,506       42,076
Registers               15,707       13,072
======================= ============ ============

The cycle reference (``a443050``) cannot match the mended RTL as it stands:
without the mends every lockstep run mismatches from 3.2 us, first at the
motion port. ``tests/cases/cycle_reference_mends.patch`` applies the same
rounding and angular prediction to the reference's own files and leaves its
lookup loop and fetch path untouched. With it, every run of both references
matches the current RTL at every port in every cycle (``make lockstep``,
``make lockstep-stepping-b``, 11 of 11 each), and the bad references still
fail on their own faults.

Not checked: the register mend is covered by its unit bench, not by a
proof. A reset that asserts within the setup
window of the access edge itself can still catch the held word mid-reset.
