Rebuild from a clean checkout
=============================

``make signoff`` was run in a fresh clone of the repository with its own,
empty build folder (4 threads, the Makefile's default), to show that every
result rebuilds from committed files: synthesis, layout and GDS of both
levels, the whole sign-off of each, ``make checks`` and the stricter antenna
deck.

First attempt
-------------

On commit ``3db7f52`` the lane was built and passed its whole sign-off, and
the chip was built to its final GDS, but the chip's sign-off stopped on
every timing check with::

  error run: corner typ_1p20V_25C: there is no file build/pd/trk_lane/trk_lane_typ_1p20V_25C.lib

The chip's flow reads only the lane's slow and fast views, so nothing built
the typical one, which the sign-off configuration names. The chip's sign-off
now depends on every lane view (commit ``196ce73``), and ``make signoff``
was run again in the same clone.

Second attempt
--------------

=============================================  ==========================================================
step                                           result
=============================================  ==========================================================
lane whole sign-off                            ``SIGNOFF PASS trk_lane: 28 passed``
chip whole sign-off                            ``SIGNOFF PASS elbe_trk: 31 passed`` (record: its figures
                                               lie within 2% of runs/signoff.csv)
``make checks``                                ``8 passed, 0 failed``
``make antenna-strict``                        ``ANTENNA PASS``, no marker in 31 antenna rules
=============================================  ==========================================================

The flat timing figures and all 46 rows of the interface table came out as
in runs/flat_timing.rst; only the run named in the table's heading differs.

Against the build in which the chip was signed off (the same commits up to
``3db7f52``):

- the lane's synthesized netlist, timing views and GDS are byte for byte the
  same;
- the chip's synthesized netlist and routed DEF are byte for byte the same;
- the chip's merged and final GDS have the same size and differ only in the
  dates that KLayout writes into the header of each structure (1,896 and
  2,016 bytes);
- the second fill placed the same squares on every layer (483,768 to
  672,111 a layer).

The second attempt took 72 minutes: the chip's whole sign-off about 40 at
4 threads, most of it DRC, and the stricter antenna deck about 23. The
first attempt's build of the chip's GDS took about 35 minutes, most of it
the kit's fill on one core.
