Release 2.0 run
===============

Release 2.0 was built and signed off in a fresh clone of the repository with
its own, empty build folder and the lock beside the clone, apart from the
working build.

1. Clone of commit ``39563c7`` with an empty build folder
   (``/var/cache/r20``). ``make -j2 handoff-views`` at the Makefile's thread
   counts (4, and 6 for the chip's router) built the lane and the chip from
   the RTL to GDS in 39 minutes (02:43 to 03:22 UTC). Its
   ``build/handoff/MANIFEST`` equalled the committed one, and the chip's
   routed DEF, netlist and merged GDS had the SHA-256 of the working
   build's.
2. Fast-forward to the release commit ``42b7edc``, which changes only
   records, documents, ``runs/signoff.csv`` and ``signoff/pending``, none of
   them a build input (the ``inputs`` line of ``handoff/MANIFEST`` is the
   same); ``make -n signoff`` then planned no stage of the layout.
3. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in one command on
   that build, alone on the machine, 73 minutes (03:23 to 04:36 UTC), exit 0. No stage of the
   layout was redone, and the clone's working tree stayed clean (the
   regenerated interface table equals the committed one).

Results
-------

==============================  ===============================================================
step of ``make signoff``        result
==============================  ===============================================================
lane, release bars              ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of 4, record
                                17 of 17 figures within bounds
chip, release bars              ``SIGNOFF PASS elbe_trk: 33 passed; not applicable: frozen``;
                                rebuilt 10 of 10, levels 1 of 1, goals 6 of 6 (power
                                24.31 mW against 30.0), faults 12 of 12, record 19 of 19
``make checks``                 ``9 passed, 0 failed``
``make antenna-strict``         ``ANTENNA PASS``, no marker in 31 antenna rules
``make handoff``                ``MANIFEST`` unchanged (14 files), equal to the committed
                                one; ``MANIFEST.signoff`` written (9 files)
==============================  ===============================================================

The figures equal those of the working build: setup +1.028 ns (lane) and
+0.278 ns (chip), hold +0.050 ns and +0.095 ns, power 3.849 mW a lane and
24.31 mW for the chip. ``make checks`` gave 192 reset runs over 48 seeds
passing (28 seeds with the core reset synchronizer starting low), flat
timing of setup +0.276 ns (func, slow) and hold +0.095 ns (fast, both
modes), all 46 interface rows met, core clock skew 0.639 ns at the slow
corner, utilization 56.8% and a static IR drop over both levels of 0.16% on
VDD and 0.18% on VSS.

SHA-256 of the final GDS, the same in the clone and the working build:

=========  ========================================================================
GDS        SHA-256
=========  ========================================================================
lane       ``26a5abe1471ec32e43ad043e80a96243fc5033ca1acdb8c3dad7ccdd3770be64``
chip       ``4f48716e50c0a52e1337d4aed36e3aa63a4c85da125690017aa735ffae2d798b``
=========  ========================================================================

The lane's is that of release 1.0's manifest. The pending list of the
release commit holds one row of the project's own, the core clock skew
(runs/clock_tree.rst), which the release bars do not read.
