Release 1.0 run
===============

Release 1.0 was built and signed off in a fresh clone of the repository
with its own, empty build folder, apart from the working build.

Steps
-----

1. Clone of commit ``1af5e80``; ``make -j4 handoff-views`` built both levels
   from the RTL to GDS and collected the hand-off views, at the Makefile's
   thread counts (4, and 6 for the chip's router), the counts at which the
   layouts were made. It took 33 minutes, most of it the kit's fill on one
   core, and ran while the working build's sixth whole run of the chip
   (runs/signoff_top.rst) went on.
2. Fast-forward of the clone to commit ``87fef87``. The commits in
   between changed records only, no input of the build, and ``make -n``
   showed no stage to redo but the copies into the hand-off folder and its
   manifest, which run every time.
3. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: the sign-off command
   with its release bars on the lane and then on the chip, ``make checks``,
   ``make antenna-strict`` and ``make handoff``, on that build. It took
   56 minutes.

Results
-------

==============================  ===============================================================
step                            result
==============================  ===============================================================
lane, release bars              ``SIGNOFF PASS trk_lane: 29 passed``; faults 4 of 4, record
                                17 of 17 figures within bounds
chip, release bars              ``SIGNOFF PASS elbe_trk: 33 passed; not applicable: frozen``;
                                rebuilt 10 of 10, goals 5 of 5 (die area 6.1488e+06 against at
                                most 6.1488e+06), faults 11 of 11, record 19 of 19 within bounds
``make checks``                 ``8 passed, 0 failed``
``make antenna-strict``         ``ANTENNA PASS``, no marker in 31 antenna rules
``make handoff``                manifest ``MANIFEST`` equal to the committed one;
                                ``MANIFEST.signoff`` names the SPEF and reports
==============================  ===============================================================

The figures of both levels equal those in runs/signoff.csv: setup slack
+1.028 ns (lane) and +0.178 ns (chip), hold slack +0.050 ns and +0.069 ns,
power 3.886 mW a lane and 44.79 mW for the chip.

``make checks`` gave flat timing over all levels with the sign-off's
parasitics of setup +0.177 ns (func, slow) and hold +0.069 ns (shift, fast),
all 46 rows of the interface table met (the regenerated table equals the
committed one), core clock skew 0.655 ns at the slow corner (8.7% of the
period), utilization 55.9%, the worst current density 37.0% of the Metal1
limit, and a static IR drop over both levels of 0.38% on VDD and 0.48% on
VSS.

Against the working build:

- the chip's final GDS has the same SHA-256 (``f275f4828b0c2e35fbce...``),
  as do the routed DEF and netlist of the chip and the GDS, LEF and slow
  Liberty of the lane, which were compared;
- the release build's hand-off manifest equals the committed
  ``handoff/MANIFEST``, and the chip's rebuilt check confirmed the ten
  committed views equal to the ones built;
- the sealed GDS before fill differs in 1,908 bytes, the dates that the
  seal ring step writes; the fill and the final merge write no dates, and
  the final GDS is the same.

The check lines are in runs/release_excerpt.txt.
