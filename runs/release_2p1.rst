Release 2.1 run
===============

Release 2.1 was built and signed off in a fresh clone of the repository with
its own, empty build folder and the lock beside the clone, apart from the
working build.

1. Clone of commit ``a346ab8`` with an empty build folder
   (``/var/cache/rel``). ``make -j2 handoff-views THREADS=6`` built the lane
   and the chip from the RTL to GDS in 35 minutes (01:44 to 02:20 UTC). The
   chip's routed DEF and netlist had the SHA-256 of the working build's,
   and its scan description and manifest became the committed ones
   (``1df35be``).
2. Fast-forward to the release commit ``2f0edea``, which adds those two
   views, run records and the recorded sign-off figures
   (``runs/signoff.csv``), none of them a build input (the ``inputs`` line
   of ``handoff/MANIFEST`` is the same); ``make -n signoff`` then planned no
   stage of the layout.
3. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in one command on
   that build, 82 minutes (02:28 to 03:52 UTC), exit 0. No stage of the
   layout was redone. CI ran beside it for 22 of those minutes. The
   working tree then differed from the commit only in
   ``doc/interface_timing.rst``, the budget table that ``make checks``
   writes, which was committed afterwards.

A first attempt with ``SIGNOFF_FLAGS="--release --record"`` stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). The chip's figures had moved with the new RTL
(power 24.31 to 22.66 mW), so they were recorded in a run of the size,
placement, routing, slack, exceptions, power and constraint checks with
``--record`` on the working build, whose layout is the same, and committed
before step 3.

Results
-------

==============================  ===============================================================
step of ``make signoff``        result
==============================  ===============================================================
lane, release bars              ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of 4, record
                                17 of 17
chip, release bars              ``SIGNOFF PASS elbe_trk: 33 passed; not applicable: frozen``;
                                rebuilt 10 of 10, levels 1 of 1, goals 6 of 6 (power
                                22.66 mW against 30.0), faults 13 of 13, record 19 of 19
``make checks``                 ``11 passed, 0 failed``
``make antenna-strict``         ``ANTENNA PASS``, no marker in 31 antenna rules
``make handoff``                ``MANIFEST`` unchanged (14 files), equal to the committed
                                one; ``MANIFEST.signoff`` written (9 files)
==============================  ===============================================================

Figures: setup +1.028 ns (lane) and +0.232 ns (chip), hold +0.050 ns and
+0.090 ns, power 3.849 mW a lane and 22.66 mW for the chip. The chip's gate
level runs passed 24 of 24, its crossings 11 of 11, and its mutant check
left the four survivors of release 2.0. ``make checks`` gave:

* ``gaps``: 26 records compared exactly, largest load error 39.99 Hz;
* 192 reset runs over 48 seeds passing (28 seeds with the core reset
  synchronizer starting low);
* ``SRAM RESET CHECK PASS`` on the routed chip, 855 registers;
* scan flush of the lane and the chip;
* flat timing of setup +0.232 ns (func, slow) and hold +0.092 ns (shift,
  fast), the reset's earliest arrival at the table SRAMs after the asserting
  edge hold +2.305 ns slow and +0.870 ns fast, and the SRAM enables closed by
  the reset with setup +2.172 ns slow and hold +1.064 ns fast;
* all 46 interface rows met;
* core clock skew 0.607 ns at the slow corner (pending, budget 0.45 ns);
* utilization 57.0%, and a static IR drop over both levels of 0.15% on VDD
  and 0.17% on VSS.

After the run, ``make gating-paths`` on the chip's sign-off results gave
clock gating setup +0.578 ns (slow) and hold +0.324 ns (fast), and ``make
power-breakdown`` counted 79 clock gates ahead of 3,832 of the top's 4,305
flip-flops.

SHA-256 of the final GDS:

=========  ========================================================================
GDS        SHA-256
=========  ========================================================================
lane       ``26a5abe1471ec32e43ad043e80a96243fc5033ca1acdb8c3dad7ccdd3770be64``
chip       ``5789827a50db5776f82e59f125787685e305ac4b9a488aa2d21e8119f9bcb74b``
=========  ========================================================================

The lane's is that of release 1.0's manifest. The pending list of the
release commit holds one row of the project's own, the core clock skew
(runs/clock_tree.rst), which the release bars do not read.
