Scheduler late write queue
==========================

The scheduler now keeps up to four late writes in a queue (commit
``47aa890``). Each late evaluation adds its track and ts2 word,
``late_write_request`` is high while the queue holds an entry, the head
drives ``late_write_track`` and ``late_write_data``, and
``late_write_grant`` removes it. In release 2.0 a late evaluation was taken
only while no late write was requested, so a late track read in the cycle
after another late track was neither counted nor advanced. The Elbe-TRK
specification (section Scheduler) counts and advances every late visit.

The scheduler unit testbench expected each late write to be requested in the
cycle after its evaluation, so on the queued RTL it stopped at the first late
write held off by a write-back:

.. code-block:: text

   MISMATCH late_spacing_d1_hold1/track101/d-100 (round 6996, track 101, now 30000064): expected a late write of 300040002ff00000, got none (late write still pending)
   BENCH FAIL late write of track 101 with no evaluation

The bench now compares every ``late_write_grant`` with the oldest entry of
a queue of expected writes, to which every late evaluation of the model adds
its own. It reports a late write that skips an expected one, matches none or
is requested while none is expected, and every expected write still left
when the round ends. The miss count is checked in the cycle after each
evaluation as before. The late cases left at most two late writes waiting,
so ``late_run_hold3`` was added to the vectors. It holds the first of six
adjacent late writes 3 cycles, and four then wait at once. The known-miss
target and its list are gone, and CI runs ``make unit-scheduler``. Elbe-TRK
testbenches, section Scheduler unit testbench, gives the checks.

Runs
----

Every run below used ``THREADS=4`` and the same vectors (7,040 rounds, 55,714
evaluations of which 19,253 late, 9,690 host reads). Release 2.0's
``trk_scheduler.sv`` (the same at ``42b7edc`` and ``e6a7c43``) ran in a copy
of ``rtl/`` with ``UNIT_RTL`` set to it.

=================================  ================================  ===============================
figure                             release 2.0 scheduler             queued late writes
=================================  ================================  ===============================
verdict                            BENCH FAIL                        BENCH PASS
mismatches                         94 at 59 steps, all in the late   0
                                   cases
in evaluations                     42 (miss counts, slot starts)     0
in late writes                     35                                0
in host reads                      17 (ts2 not advanced)             0
late writes equal to the model     19,227 of 19,253                  19,253 of 19,253
most late writes waiting at once   4 expected, the RTL holds 1       4
scan of a round                    256 to 262 cycles                 256 to 263 cycles
wall time of the bench             23.2 s                            25.6 s
=================================  ================================  ===============================

The first lines of the release 2.0 log:

.. code-block:: text

   MISMATCH late_back_to_back/track101/d-100 (round 6928, track 101, now 30000064): expected miss count 1, got 0
   MISMATCH late_back_to_back/track101/d-100 (round 6928, track 101, now 30000064): expected a late write with ts2 300040002ff00000, none made in the round
   MISMATCH late_back_to_back/track101/readback (round 6929, track 101): host read expected 300040002ff00000beef000400fffb2e80a5a5a5a5a5a5a5, got 300000002ff00000beef000400fffb2e80a5a5a5a5a5a5a5
   MISMATCH late_follow_on/track101/visit1 (round 6931, track 101, now 30000064): expected miss count 1, got 0
   MISMATCH late_follow_on/track101/visit1 (round 6931, track 101, now 30000064): expected a late write with ts2 300040002ff00000, none made in the round
   MISMATCH late_follow_on/track101/visit2 (round 6932, track 101, now 300000fe): expected miss count 0, got 1
   MISMATCH late_follow_on/track101/visit2 (round 6932, track 101, now 300000fe): late write of track 101 with ts2 300040002ff00000 and no late outcome waiting for it
   ...
   94 mismatches: 42 in evaluations, 35 in late writes and 17 in host reads
   BENCH FAIL 94 mismatches, first at late_back_to_back/track101/d-100

The 59 steps are the 51 steps that the known-miss list named and 8 of
``late_run_hold3``, where tracks 101, 102, 103 and 105 lost their late
outcomes. On the queued RTL the last lines were:

.. code-block:: text

   compared 55714 evaluations (19196 due, 19253 late, 588 waiting, 16677 skipped)
   compared 19253 late writes, up to 4 waiting at once
   scan of 256 to 263 cycles a round
   BENCH PASS

Seen failing
------------

``tests/unit_faults/scheduler_late_dropped_when_pending.patch`` puts the
release 2.0 guard (``!late_write_request`` in ``start_late``) back on the
queued RTL, and ``scheduler_late_needs_enable.patch`` was made again for the
new line with the same meaning. ``make unit-scheduler-faults`` caught 6 of
6 in 100 s:

.. code-block:: text

   unchanged RTL: BENCH PASS
   scheduler_due_lower_bound: caught at wrap_window_across_wrap/d64, 1000 new mismatches
   scheduler_highest_free_lane: caught at lanes_busy_000/fill0/d500, 3 new mismatches
   scheduler_late_dropped_when_pending: caught at late_back_to_back/track101/d-100, 94 new mismatches
   scheduler_late_needs_enable: caught at scheduler_disabled/wrap/d63, 8 new mismatches
   scheduler_late_one_sample_steps: caught at busy_then_late/probe/visit8, 1000 new mismatches
   scheduler_lead_unsigned: caught at wrap_window_across_wrap/d1025, 535 new mismatches
   6 of 6 scheduler faults caught

Two copies in ``build/``, not kept, showed that the bench sees a queue that
loses entries. Release 2.0's scheduler without its guard, where a late
outcome replaces a late write that is still held off, failed with 18
mismatches (9 late writes of the first track skipped, at ``late_spacing``
with holds of 1 to 3 cycles and at ``late_run_hold3``, and their 9
read-backs). The queued scheduler with its pointers cut to two entries
failed only at ``late_run_hold3``, with 6 mismatches.

The model's tests passed after the vectors changed (35 passed). On the
queued RTL the sign-off's design check passed (14 of 14 items) and its bench
check passed the chip testbench's runs in Verilator (17 of 17 items, 35 s).

Not run
-------

The chip testbench in the team's simulator, the case at the chip's pins in
which a track written one interval late behind a track that stays late for
0.25 s must start its burst, the sign-off's coverage and mutant checks, and
any netlist. The unit testbench ran with three lanes only and drives no
write-back traffic other than its hold lines. No run reached the report of a
late write requested while none is expected and not granted in that cycle.
Verilator's lint of the unit testbench warns that each late write entry of
the scheduler is written from its own gated block (``MULTIDRIVEN``), which
the unit testbench does not judge.
