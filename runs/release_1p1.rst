Release 1.1 run
===============

Release 1.1 was built and signed off twice, each time in a fresh clone of
the repository with its own, empty build folder, apart from the working
build: first in the steps of ``make signoff`` at commit ``e02a804``, then
in one ``make signoff`` at commit ``9c38930``, which is the release commit.
Both commits have the build inputs of commit ``70632e8`` (the ``inputs``
line of ``handoff/MANIFEST``); the commits between them add records and
documents only (the loop gain study and the specification's host rule for
``FLL_CFG``).

Release run in one command (commit 9c38930)
-------------------------------------------

1. Fresh clone of commit ``9c38930`` with an empty build folder
   (``/var/cache/elbe_trk_r13``, the lock beside the clone). ``make -j2
   handoff-views`` at the Makefile's thread counts (4, and 6 for the chip's
   router) built the lane, the release 1.0 chip and the ECO from the RTL to
   GDS in 39 minutes (07:34 to 08:13 UTC). Its ``build/handoff/MANIFEST``
   equalled the committed one.
2. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in one command on that
   build, 84 minutes (08:21 to 09:45 UTC), exit 0. No stage of the layout
   was redone.

==============================  ===============================================================
step of ``make signoff``        result
==============================  ===============================================================
lane, release bars              ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of 4, record
                                17 of 17 figures within bounds
release 1.0 chip, release bars  ``SIGNOFF PASS elbe_trk: 33 passed; not applicable: frozen``;
                                rebuilt 4 of 4, goals 5 of 5, faults 11 of 11, record 19 of 19
ECO, release bars               ``SIGNOFF PASS elbe_trk_eco: 34 passed``; rebuilt 10 of 10,
                                frozen 6 of 6, goals 9 of 9 (cells added 1,114, removed 523,
                                moved 0, nets rerouted 1,606), faults 1 of 1, record 19 of 19
``make checks-eco``             ``8 passed, 0 failed``
``make antenna-strict-eco``     ``ANTENNA PASS``, no marker
``make handoff``                ``MANIFEST`` unchanged (14 files), equal to the committed one;
                                ``MANIFEST.signoff`` written (9 files)
==============================  ===============================================================

The figures equal those of the first release run and the working build:
setup +1.028 ns (lane), +0.178 ns (release 1.0 chip and ECO), hold
+0.050 ns and +0.069 ns, power 3.886 mW a lane, 44.79 mW for the release 1.0
chip and 44.81 mW for the ECO's, static IR drop at the chip level 0.26%
(3.15 mV) for the ECO. Flat timing (``make checks-eco``): setup +0.177 ns
(func, slow), hold +0.070 ns (shift, fast). The three final GDS have the
SHA-256 of the table below. The check lines are in
runs/release_1p1_make_excerpt.txt.

First release run, in steps (commit e02a804)
--------------------------------------------


1. Clone of commit ``bae94b5`` with an empty build folder; ``make -j3
   handoff-views`` built both levels from the RTL to GDS and the ECO, at
   the Makefile's thread counts (4, and 6 for the chip's router). The
   machine's memory stopped the chip's kit fill once (exit 137, with three
   fills running on the machine at once); it ran again with ``make -j1``.
2. Fast-forward to commit ``300d20d``, which gave the ECO two clock delay
   buffers: ``make -j1 handoff-views`` routed the ECO again but kept the
   GDS of the route before, because the ECO's DEF rule had no recipe
   (runs/eco.rst). Commit ``b3bcdc1`` fixed the rule, and ``make gds-eco``
   on that commit wrote the new GDS.
3. ``make signoff-top THREADS=8 SIGNOFF_FLAGS=--release`` at commit
   ``b3bcdc1``: the lane's and the release 1.0 chip's sign-offs with the
   release bars.
4. Fast-forward to commit ``e02a804``, which adds the spare cells' open
   outputs to flat timing (``scripts/flat_design.tcl``) and records and
   documents; no stage of the layout was redone. ``make signoff-eco
   checks-eco THREADS=8 SIGNOFF_FLAGS=--release``, ``make
   antenna-strict-eco`` beside them, and then ``make handoff``. These are
   the steps of ``make signoff`` after its ``signoff-top``, with the
   stricter antenna deck started as soon as the ECO's GDS was written.

So the release was not made by one ``make signoff`` on one commit, but
every stage that it judged was built in the clone from committed files,
and the lane and chip sign-offs ran at a commit whose layout inputs equal
the release commit's.

Results
-------

==============================  ===============================================================
step                            result
==============================  ===============================================================
lane, release bars              ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of 4, record
                                17 of 17 figures within bounds
release 1.0 chip, release bars  ``SIGNOFF PASS elbe_trk: 33 passed; not applicable: frozen``;
                                rebuilt 4 of 4 (the lane's views), goals 5 of 5, faults 11 of
                                11, record 19 of 19
ECO, release bars               ``SIGNOFF PASS elbe_trk_eco: 34 passed``; rebuilt 10 of 10,
                                frozen 6 of 6, goals 9 of 9 (cells added 1,114, removed 523,
                                moved 0, nets rerouted 1,606), faults 1 of 1, record 19 of 19
``make checks-eco``             ``8 passed, 0 failed``
``make antenna-strict-eco``     ``ANTENNA PASS``, no marker in 31 antenna rules
``make handoff``                ``MANIFEST`` equal to the committed one; ``MANIFEST.signoff``
                                names the SPEF, reports and interface table
==============================  ===============================================================

The figures equal those of the working build (runs/eco.rst): setup
+1.028 ns (lane), +0.178 ns (release 1.0 chip and ECO), hold +0.050 ns and
+0.069 ns, power 3.886 mW a lane and 44.81 mW for the ECO's chip. ``make
checks-eco`` gave flat timing of setup +0.177 ns (func, slow) and hold
+0.070 ns (shift, fast), all 46 interface rows met (the regenerated table
equal to the committed doc/interface_timing_eco.rst), core clock skew
0.657 ns at the slow corner, utilization 56.1% and a static IR drop over
both levels of 0.27% on VDD and 0.28% on VSS.

SHA-256 of the final GDS, the same in the clone and the working build:

================  ========================================================================
GDS               SHA-256
================  ========================================================================
lane              ``26a5abe1471ec32e43ad043e80a96243fc5033ca1acdb8c3dad7ccdd3770be64``
release 1.0 chip  ``f275f4828b0c2e35fbce58904248674b607b8fb77927b1c2fece52d64152b199``
release 1.1 chip  ``0d0ca0766b176ee7a99059fe5819d3e1fa865f4b75b38e25f54e795b5b18da45``
================  ========================================================================

The lane's and the release 1.0 chip's are those of release 1.0's manifest.
The lane's LEF, three Liberty views and netlist in the hand-off also have
release 1.0's SHA-256.

The check lines are in runs/release_1p1_excerpt.txt.
