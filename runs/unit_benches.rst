Predictor and scheduler at their limits
=======================================

These runs take release 2.0's RTL (``rtl/`` as at commit ``42b7edc``,
unchanged) through the predictor's and the scheduler's time fields at their
limits, against the reference model. No case of the twelve sign-off runs has
more than 2 ms between two bursts of one track, so the history time offset,
the long intervals, the rate multiply over seconds and the sample time's
wrap had run only in the model before. Every run used ``THREADS=4`` and seed
1 unless a line says otherwise.

Runs
----

=================================  =============================================  ========  ==========================
run                                result                                         wall      simulator mode
=================================  =============================================  ========  ==========================
``make unit-predictor``            BENCH PASS, 10,099 loads and 10,099            13 s      four states
                                   write-backs equal to the model
``make unit-predictor-faults``     2 of 2 patches caught                          7 s       four states
``make unit-scheduler``            BENCH FAIL, 51 mismatches at the late cases    25 s      four states
                                   over 55,705 evaluations and 9,684 host reads
``make unit-scheduler-known``      KNOWN MISSES PASS, 51 of 51 listed steps hit   25 s      four states
``make unit-scheduler-faults``     5 of 5 patches caught                          65 s      four states
``make wrap-run``                  BENCH PASS, 11 records equal, 3.38 ms of       6 s       four states
                                   sample time from 0xFFFDB610
``make wrap-faults``               2 of 2 patches caught                          13 s      four states
``make gaps-run GAPS_STATES=4``    BENCH PASS, 26 records, 2,525 ms               3,539 s   four states (0.71 ms/s)
``make gaps-run``                  BENCH PASS, the same log line for line         341 s     chip in two states
``make gaps-run``, second build    BENCH PASS, largest load error 39.99 Hz        346 s     chip in two states
``make gaps-faults``               3 of 3 patches caught                          16 min    chip in two states
=================================  =============================================  ========  ==========================

The second ``make gaps-run`` and the timed runs of ``make wrap-faults``,
``make unit-predictor`` and ``make unit-scheduler-known`` were made in the
working build after the benches were joined, the gaps run with CI running
beside it. CI on commit ``d32eaaf``, with an empty home folder and the lock beside
the clone, passed 17 of 17 steps in 17 min 41 s, and on commit ``4740bcd`` in
18 min 18 s. The others were made in
each bench's own build. The twelve sign-off runs gave the same logs before
and after the testbench changes for the long runs, in the simulator
(``make bench``, 12 passes in 63 s) and in the sign-off's own bench check
(``signoff run signoff/elbe_trk.toml --only lock,design,bench``, 3 passed).

``make checks THREADS=8`` then ran in the working build of release 2.0's
final layout with ``gaps-run`` as its first step and passed 10 of 10 steps
(``gaps-run``, 192 reset runs over 48 seeds, scan flush, flat timing, the
interface table, the clock report with 0.639 ns of core clock skew at the
slow corner as at release, utilization 56.8%, current density and IR drop).
``make signoff`` was not run again in full.

The scheduler's late outcome
----------------------------

The scheduler unit testbench fails on release 2.0, and that failure stays
in. The first mismatch::

   MISMATCH late_back_to_back/track101/d-100 ... expected a late write of
   300040002ff00000, got none (late write idle)
   51 mismatches: 38 in evaluations and 13 in host reads
   BENCH FAIL 51 mismatches, first at late_back_to_back/track101/d-100

Tracks 100 and 101 are both late and are read in consecutive cycles. Track
100's late write is requested in the cycle in which track 101 is evaluated,
and ``start_late`` in ``rtl/trk_scheduler.sv`` (line 241) takes a late
outcome only while no late write is requested, so track 101 is neither
counted nor advanced. The bench's later cases measure what follows.

=======================================  ==================================================
case                                     figure
=======================================  ==================================================
scan period                              256 core cycles (1.925 us, 154 samples), 256 to
                                         262 in the whole run
follow-on                                counted and advanced one scan later, with the
                                         model's ts2
neighbour N intervals behind             waits N scans; one burst lost when its lead at the
                                         first visit is 218 to 63 + 154 (N + 1) samples
                                         (218 to 371 for N = 1, 218 to 833 for N = 4)
late tracks D indices apart, late        D = 1 always lost, D = 2 lost from H = 1, D = 3
write held H cycles                      from H = 2, D = 4 never (H = 0 to 3)
=======================================  ==================================================

A copy of the RTL without the guard, not kept, passed the cases without a
hold and failed 12 steps with a hold, where the second late outcome
replaced a late write still held off. A fix must queue both. The RTL is
locked for this job, so the finding is an erratum of release 2.0 (Elbe-TRK
release notes) and a row of ``signoff/pending``. ``make unit-scheduler-known``
holds the failures to the 51 steps in ``tests/unit_known_misses/scheduler.txt``
and failed, as it must, on a copy with ``scheduler_late_needs_enable.patch``
(5 mismatches at unlisted steps).

Chip over real gaps
-------------------

``gaps`` runs the whole chip from its reset over 202,027,424 samples, with
no register preset. Track 17 runs five bursts 50 ms apart, stops for 0.3 s
(``b`` = 2,929 steps, a 4-point fit kept), runs two bursts, stops for 1.8 s
(``b`` saturates and the fit is cut) and runs four more. Tracks 90 and 201
run beside it. Every record equals the model's with word 2 exact, each of
the 26 bursts finds its sync word, and each load frequency, computed from
the state read back before the burst, equals the model's and lies within
64 Hz of the true carrier:

.. code-block:: text

   gaps: 26 records compared exactly, 26 predictions checked, largest 39.99 Hz at track 17 at sample 20992
   FIGURE simulated_ms 2525.477
   BENCH PASS

The largest error is the host's own start error of the first burst. After
the 0.3 s gap the load was 12.5 Hz off and after the 1.8 s gap -15.3 Hz.

The four-state run took 3,539 s, just within the hour, while other
simulations shared the machine. ``make gaps-run`` therefore runs the chip in
the simulator's two-state mode, which gave the same log line for line in
341 s. In two states the chip's registers and SRAM words start at 0, not
unknown, which the four-state run does not assume. The simulator's compiled mode and a Verilator build ran the idle chip
at 0.55 and 0.60 ms of sample time a second, below the four-state event
mode's 0.61 ms/s, so neither was used.

Seen failing
------------

====================================  ===================  =====================================================
patch (``tests/unit_faults/``)        run                  first check that failed
====================================  ===================  =====================================================
``predictor_history_offset_bit11``    unit-predictor       ``b_oldest_16382_points_3``, written rate 0x1905 for
(sign-off mutant 27)                                       0x1565
``predictor_middle_entry_not_cut``    unit-predictor       ``b_newest_16382_points_4``, points 3 for 2
``gaps_history_offset_bit11``         gaps-run             state read before the first burst after the 1.8 s
(sign-off mutant 27)                                       gap, and that load 105.82 Hz from the carrier
``gaps_time_offset_wraps``            gaps-run             the state read after that burst, points 4 for 1,
                                                           then loads -185.05 Hz from the carrier
``gaps_saturation_cut_removed``       gaps-run             the same state read; the loads stay within 4.3 Hz
``wrap_lead_unsigned``                wrap-run             track 13 counted late as soon as it is written
``wrap_due_window_unsigned``          wrap-run             MISSED 2 for 1, track 13's record missing
``scheduler_*`` (five patches)        unit-scheduler       see Elbe-TRK testbenches, Scheduler unit testbench
====================================  ===================  =====================================================

``make wrap-run`` passed on copies with the two predictor patches, because
no burst of one track in ``wrap`` lies 0.21 s after the one before it and no
history entry saturates. The scheduler unit testbench holds no predictor.
Both are seen failing on their own patches instead.

With the saturation cut removed, the 64 Hz check cannot fail in ``gaps``,
because the rate is only about 7% steep and the next burst comes 50 ms
later. The state reads catch it.

Not run
-------

Other seeds of the long runs, ``gaps`` in Verilator, any run on a netlist,
and the sign-off's coverage and mutant checks with the new benches, which
the sign-off does not run. The predictor bench holds ``sample_reset`` and
``scan_en`` at 0. The scheduler bench drives no write-back traffic other
than its hold lines, no stale host writes and no aborts.
