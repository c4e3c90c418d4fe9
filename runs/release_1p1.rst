Release 1.1 run
===============

Release 1.1 is built and signed off in a fresh clone of the repository
with its own, empty build folder, apart from the working build.

Steps
-----

1. Clone of commit ``bae94b5`` with an empty build folder; ``make -j3
   handoff-views`` built both levels from the RTL to GDS and the ECO. The
   chip's kit fill was stopped by the machine's memory limit once (exit
   137, three fills at once) and ran again on its own with ``make -j1``.
2. Fast-forward to commit ``300d20d`` (the ECO's two clock delay buffers):
   make routed the ECO again, and ``b3bcdc1`` then made its GDS follow
   the new route (runs/eco.rst).
3. ``make signoff-top THREADS=8 SIGNOFF_FLAGS=--release`` at commit
   ``b3bcdc1``: the lane's and the release 1.0 chip's release sign-offs.

Results so far
--------------

==============================  ===============================================================
step                            result
==============================  ===============================================================
lane, release bars              ``SIGNOFF PASS trk_lane: 29 passed``
==============================  ===============================================================
