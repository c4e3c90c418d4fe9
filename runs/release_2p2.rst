Release 2.2 run
===============

Release 2.2 was built and signed off in a fresh clone of the repository with
its own, empty build folder and the lock beside the clone, apart from the
working build.

1. Clone with an empty build folder (``/var/cache/rel``) at an earlier
   state of the release commit whose build inputs are the release
   commit's: the same ``inputs`` line of ``handoff/MANIFEST`` (118 files).
   It differed only in the chip's sign-off configuration and in run
   records, none of them a build input. ``make -j2 handoff-views`` built
   the lane and the chip from the RTL to GDS in 53 minutes (02:27 to 03:20
   UTC, beside a sign-off record run and a lane sign-off in the working
   build). The chip's routed DEF and database had the SHA-256 of the
   working build's, and the hand-off manifest and the four small views
   that the chip's sign-off rebuilds were equal to the committed ones.
2. Reset to the release commit ``85e15ba``; ``make -n signoff`` then
   planned no stage of the layout, only the checks.
3. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in one command on
   that build, 124 minutes (03:23 to 05:27 UTC), with no error. No stage of
   the layout was redone. CI ran beside it for 29 of those minutes. The
   working tree then differed from the commit only in
   ``doc/interface_timing.rst``, the budget table that ``make checks``
   writes, which was committed afterwards.

The chip's main figures had moved with the new layout (setup +0.232 to
+0.291 ns), so they were recorded before the run with ``--record`` on the
working build, whose layout is the same (runs/ring_and_pad_views.rst).

Results
-------

==============================  ===============================================================
step of ``make signoff``        result
==============================  ===============================================================
lane, release bars              ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of 4, record
                                17 of 17
chip, release bars              ``SIGNOFF PASS elbe_trk: 33 passed; not applicable: frozen``;
                                rebuilt 10 of 10, levels 1 of 1, goals 6 of 6 (power
                                22.48 mW against 30.0), faults 13 of 13, record 19 of 19,
                                DRC 3 of 3, LVS 26 of 26
``make checks``                 ``11 passed, 0 failed``
``make antenna-strict``         ``ANTENNA PASS``, no marker in 31 antenna rules
``make tm2-wide-space``         ``TM2.bR PASS: no marker in elbe_trk`` (321 merged TopMetal2
                                shapes, 2 spaces under 5.0 um over more than 50 um, none
                                beside a line wider than 5.0 um)
``make handoff``                ``MANIFEST`` unchanged (14 files), equal to the committed
                                one; ``MANIFEST.signoff`` written (9 files)
==============================  ===============================================================

Figures: setup +1.028 ns (lane) and +0.291 ns (chip), hold +0.050 ns and
+0.086 ns, power 3.849 mW a lane and 22.48 mW for the chip. The chip's gate
level runs passed 24 of 24, its crossings 11 of 11, and its mutant check
caught 26 of 30 and 20 of 20, leaving release 2.1's four survivors (6, 11,
17 and 27) at the same lines. ``make checks`` gave:

* ``gaps``: 26 records compared exactly, largest load error 39.99 Hz;
* 192 reset runs over 48 seeds passing (28 seeds with the core reset
  synchronizer starting low);
* ``SRAM RESET CHECK PASS`` on the routed chip, 855 registers;
* scan flush of the lane and the chip;
* flat timing of setup +0.242 ns (func, slow) and hold +0.088 ns (shift,
  fast), the reset's earliest arrival at the table SRAMs after the
  asserting edge hold +2.327 ns slow and +0.906 ns fast, the SRAM enables
  closed by the reset with setup +2.132 ns slow and hold +1.056 ns fast,
  and the reset's release 2.53 ns to the core synchronizer and 1.59 ns on
  to the SPI frame register at the slow corner;
* all 46 interface rows met, ``scan_en`` shift hold +0.706 ns;
* core clock skew 0.661 ns at the slow corner (pending, budget 0.45 ns;
  release 2.1 0.607 ns), insertion 2.482 to 3.143 ns;
* utilization 57.1%; current density with no shape over its limit, and
  the core supply pads at 0.79 to 4.98 mA;
* static IR drop over both levels of 0.16% on VDD and 0.19% on VSS (the
  top alone 0.15% and 0.17%, the lane 0.01% and 0.02%). The release run
  of release 2.1 recorded 0.15% and 0.17%; its table of levels was not
  kept, so which of its rows that was was not read again.

After the run, ``make gating-paths`` on the chip's sign-off results gave
clock gating setup +0.520 ns (slow) and hold +0.331 ns (fast), and ``make
power-breakdown`` counted 79 clock gates ahead of 3,832 of the top's 4,305
flip-flops. ``make images-routed`` drew the routed pictures; the lane's is
byte for byte release 2.1's, and the placed chip's picture
(``make images``) is byte for byte the committed one.

SHA-256 of the final GDS:

=========  ========================================================================
GDS        SHA-256
=========  ========================================================================
lane       ``26a5abe1471ec32e43ad043e80a96243fc5033ca1acdb8c3dad7ccdd3770be64``
chip       ``7578c64959c8f09caeaa542f5af79ef286dcd380f9be74b0eac19671cb1fae0f``
=========  ========================================================================

The lane's is that of release 1.0's manifest. The pending list of the
release commit holds one row of the project's own, the core clock skew
(runs/clock_tree.rst), which the release bars do not read.
