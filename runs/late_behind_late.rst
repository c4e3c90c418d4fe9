Late track behind another late track at the pins
=================================================

Release 2.0's scheduler drops a late outcome that is evaluated while another
track's late write is requested (design review finding 26). The scheduler
now queues up to four late writes, and this record shows the chip bench run
``late_behind_late`` failing on release 2.0's scheduler and passing on the
queued one. The run is described in the Elbe-TRK testbenches guide, section
Runs.

Cause and fix
-------------

Track ``i`` is kept late, so that every scan visit writes it. Track ``i + 1``
is read in the scan cycle after it and evaluated in the cycle in which that
late write is first requested. Release 2.0 takes a late outcome only while
no late write is requested::

   assign start_late = eval_eligible && eval_late && !late_write_request;

so track ``i + 1`` is neither counted nor advanced at any visit while track
``i`` stays late. With ``next`` written 1,448 samples in the past, it never
becomes due and its burst is lost. The scheduler of commit ``47aa890`` drops
the guard and holds each late write in a four-entry queue until the table
takes it.

Runs
----

The runs below used seed 1 and ``THREADS=4``. Release 2.0's scheduler was run as
a copy of ``rtl/`` under ``build/`` with ``rtl/trk_scheduler.sv`` taken from
commit ``e6a7c43``, by ``make bench BENCH_RUNS=late_behind_late`` with
``TOP_RTL`` pointing at the copy. The fault was run as a copy of the project
with ``tests/faults/late_dropped_behind_late.patch`` applied by
``patch -p1``, by ``make bench``.

=====================================  =============================================================
scheduler                              result
=====================================  =============================================================
release 2.0 (``e6a7c43``),             BENCH FAIL, stopped after 20 checks in the eighth pair. Every
``late_behind_late`` alone             pair read ``next`` = S - 1,448, and 6 of the 7 drained pairs
                                       gave no record and kept their state as written
fault ``late_dropped_behind_late``,    BENCH FAIL in ``in_flight +then=late_behind_late`` at the first
``make bench``                         pair, stopped after 20 checks with 7 records lost. The first
                                       ten runs passed, and ``overflow +then=pull_in`` passed alone
``rtl/`` (``b7cda35`` and this run's   BENCH PASS, 8 of 8 pairs read ``next`` = S + 600, 8 of 8
bench)                                 records at S + 600, every track written back
=====================================  =============================================================

The first lines of release 2.0's run::

   late_behind_late: tracks 0 and 1, b valid at S = 5043, read at S + 191 gives next = S + -1448
   BENCH FAIL late_behind_late: track 1 behind late track 0 reads last/next ffff9775/00000e0b,
     expected ffff9775/0000160b (next = S + 600)
   late_behind_late: MISSED 24, 20 to 27 allowed
   late_behind_late: tracks 37 and 38, b valid at S = 13964, read at S + 191 gives next = S + -1448
   missing record: start 14564 track 38 lane 0 sync_ok 1 cancelled 0 pps_seen 0 pps_count 0 ...
   BENCH FAIL late_behind_late tracks 37 and 38: 1 expected records never arrived

In the first pair the record still arrived, so a later visit took track 1's
outcome. The read at S + 191 had not seen it, and MISSED read 24 against
23 in the pairs that lost their burst. The same run on the queued scheduler::

   late_behind_late: tracks 0 and 1, b valid at S = 5043, read at S + 191 gives next = S + 600
   late_behind_late tracks 0 and 1: 1 records read, 1 of 1 expected matched
   ...
   late_behind_late: tracks 254 and 255, b valid at S = 58569, read at S + 191 gives next = S + 600
   late_behind_late: 8 pairs tried
   BENCH PASS

Seeds 2 to 6 also passed on ``rtl/``, and seeds 2 to 5 failed on release
2.0's scheduler with all seven pairs that ran lost.

Whole bench and run time
------------------------

``make bench THREADS=4`` on ``rtl/`` passed all twelve runs of the design
description in 61 s of wall time. The sign-off's bench check
(``signoff run signoff/elbe_trk.toml --only design,bench -j 4``) passed 17 of
17 items and gave ``rtl_simulation_s`` 39.98 s, against 34.1 s before the
run was added. The machine's load average was about 5 to 6 during both, and
the figure varies with it.

==========================================  ==============  ================
run                                         simulated time  time
==========================================  ==============  ================
``late_behind_late`` in the simulator       0.90 ms         2.4 s wall
``late_behind_late``, Verilator build       0.90 ms         0.97 s processor
``in_flight``, Verilator build              10.5 ms         10.6 s processor
``in_flight +then=late_behind_late``,       11.4 ms         11.9 s processor
Verilator build
==========================================  ==============  ================

The Verilator times are those of the sign-off's build, each run alone.

What was not checked
--------------------

MISSED is only held to one count a scan for the late track, plus a margin,
because the scan's phase against the host frames is not known to one scan.
The extra count of track ``i + 1`` is therefore not checked on its own, and
the state read stands in for it. The run covers adjacent indices only. Late
tracks 2 or 3 indices apart behind a late write held off by a write-back or
a commit, and a full late write queue, are left to the scheduler unit
testbench. The sign-off's faults, gate-level, coverage and mutant checks
were not run, nor was ``late_behind_late`` run on a netlist.
