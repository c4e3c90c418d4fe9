Release 2.3 run
===============

Release 2.3 was built and signed off in a fresh clone of the repository with
its own, empty build folder and the lock beside the clone, apart from the
working build.

1. Clone with an empty build folder (``/var/cache/rel3``) at ``ac26696``,
   whose layout inputs are the release commit's. ``make -j2
   handoff-views`` built the lane and the chip from the RTL to GDS in 46
   minutes (09:27 to 10:13 UTC, beside the working build's own). The chip's
   routed DEF had the SHA-256 of the working build's, and the lane's slow
   view too; the hand-off views that ``make handoff-commit`` copied there
   were committed as ``9d48b64``.
2. The clone moved to ``8cf95c1`` (the sign-off record and those views);
   ``make -n signoff`` planned no stage of the layout. ``make signoff
   THREADS=8 SIGNOFF_FLAGS=--release`` (10:19 to 11:33 UTC) passed both
   sign-offs and 10 of the 11 steps of ``make checks``, and stopped there:
   the clock report printed ``FAIL: core clock clk skew 0.470 ns above its
   limit of 0.470 ns``, because it compared the unrounded skew with the
   pending figure. The stricter antenna deck, TM2.bR and the hand-off did
   not run.
3. ``e71c93f`` compares the skew at 1 ps and carries the hand-off manifest
   with its new ``inputs`` line; every view is unchanged. The clone moved
   to ``623566e``, the release commit, whose build inputs are
   ``e71c93f``'s. There, from 11:35 UTC, one command chain ran ``make
   signoff-top``, ``make checks`` and ``make handoff`` at ``THREADS=8
   SIGNOFF_FLAGS=--release``, and a second command beside it ran ``make
   antenna-strict`` and ``make tm2-wide-space``. No stage of the layout was
   redone. CI ran beside them for 25 of those minutes.

Results
-------

==============================  ===============================================================
step                            result
==============================  ===============================================================
lane, release bars              ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of 4, record
                                17 of 17
chip, release bars              ``SIGNOFF PASS elbe_trk: 33 passed; not applicable: frozen``;
                                rebuilt 10 of 10, levels 1 of 1, goals 6 of 6 (power
                                25.34 mW against 30.0), faults 13 of 13, record 19 of 19,
                                DRC 3 of 3, LVS 26 of 26; 49 minutes for both levels
``make checks``                 ``11 passed, 0 failed``
``make antenna-strict``         ``ANTENNA PASS``, no marker in 31 antenna rules (31 minutes)
``make tm2-wide-space``         ``TM2.bR PASS: no marker in elbe_trk`` (321 merged TopMetal2
                                shapes, 2 spaces under 5.0 um over more than 50 um, none
                                beside a line wider than 5.0 um)
``make handoff``                ``MANIFEST`` equal to the committed one (14 files);
                                ``MANIFEST.signoff`` written (9 files)
==============================  ===============================================================

Figures: setup +1.028 ns (lane) and +0.186 ns (chip), hold +0.050 ns and
+0.092 ns, power 3.849 mW a lane and 25.34 mW for the chip, the same as the
``--record`` run on the working build and the first release run. The
chip's gate level runs passed 24 of 24, its crossings 11 of 11, and its
mutant check left release 2.2's four survivors (6, 11, 17 and 27) at the
same lines. ``make checks`` gave:

* ``gaps``: 26 records compared exactly, largest load error 39.99 Hz;
* 192 reset runs over 48 seeds passing (28 seeds with the core reset
  synchronizer starting low);
* ``SRAM RESET CHECK PASS`` on the routed chip, 855 registers;
* scan flush of the lane and the chip;
* flat timing of setup +0.186 ns (func, slow) and hold +0.093 ns (shift,
  fast), the reset's earliest arrival at the table SRAMs after the
  asserting edge hold +2.581 ns slow and +0.979 ns fast, the SRAM enables
  closed by the reset with setup +2.132 ns slow and hold +0.991 ns fast,
  and the reset's release 2.73 ns to the core synchronizer and 1.42 ns on
  to the SPI frame register at the slow corner;
* all 46 interface rows met, ``scan_en`` shift hold +0.648 ns;
* core clock skew 0.470 ns at the slow corner within the pending figure of
  0.470 ns (budget 0.45 ns; release 2.2 0.661 ns), insertion 2.566 to
  3.036 ns, and 0.237 ns at the fast corner;
* utilization 57.7%; current density with no shape over its limit, and
  the core supply pads at 0.91 to 5.49 mA;
* static IR drop over both levels of 0.18% on VDD and 0.20% on VSS (the
  top alone 0.17% and 0.18%, the lane 0.01% and 0.02%).

The first release run at ``8cf95c1`` gave the same sign-off figures and,
in its 10 passing steps of ``make checks``, the same figures as above.

After the run, ``make gating-paths`` on the chip's sign-off results gave
clock gating setup +0.728 ns (slow) and hold +0.259 ns (fast) over both
modes (release 2.2: +0.520 and +0.331 ns). The clone's working tree then
differed from the commit only in ``doc/interface_timing.rst``, the budget
table that ``make checks`` writes, which was committed afterwards.
