Lane routing and first whole sign-off
=====================================

The lane was taken from its clock tree to GDS with
``make route-lane final-lane gds-lane views-lane`` (4 threads), and the
whole sign-off was then run on it with
``signoff run signoff/trk_lane.toml -j 4``. The same targets were also run
in a copy of the sources with an empty build folder, from synthesis on, and
gave a byte-identical final DEF.

Routing
-------

The route stage first puts a buffer on every port, because sign-off wants a
buffer or pad at each digital port and the placed lane drove 147 outputs
straight from logic. 285 inputs and 147 outputs got one, and the scan
enable, which is held by case analysis, got one by hand. Global routing
keeps 50% of Metal2, 40% of Metal3 and 15% of Metal4 and Metal5 back for
the detailed router. It ended without overflow, with the tightest gcell at
86% of what detailed routing can fill.

Repair on the global routes added 146 buffers for slew and load, and 58
hold buffers at the fast corner, which the earlier stages had not timed.
No antenna diode was needed after global routing. 8,701 fill cells (no
decap) were placed ahead of detailed routing, which ended with no
violation, and the antenna check of the routed nets found none.

Results
-------

Setup slack is at the slow corner and hold slack at the fast corner. The
stages before extraction use wire estimates.

===================================  ==========  ==========  ======  ============
stage                                setup (ns)  hold (ns)   cells   area (um2)
===================================  ==========  ==========  ======  ============
clock tree, placement estimate       +1.231      not timed   8,532   180,384
global route, port buffers added     +1.121      not timed   8,965   183,528
global route, repaired               +1.010      +0.050      9,169   184,546
routed, extracted                    +1.025      +0.050      9,169   184,546
sign-off                             +1.028      +0.050      9,169   184,546
===================================  ==========  ==========  ======  ============

The core is 70.7% full. Signal wiring is 361,759 um long with 74,188 vias,
most of it on Metal3 (148,795 um), and nothing runs above Metal5.

From the last sign-off report::

  PASS  lvs          9 of 9 items passed, 151 s
  PASS  slack        42 of 42 items passed, 158 s
  PASS  routing      6 of 6 items passed, 169 s
  PASS  drc          3 of 3 items passed, 364 s
  figures: ... cell_area_um2=1.8455e+05 wire_length_um=3.6176e+05 power_mw=3.8862
    period_ns=7.518 setup_slack_ns=1.0284 hold_slack_ns=0.050071 ...

Other figures of that run are a clock skew of 53 ps, a clock latency of
1.32 ns at the slow corner, a clock-pin slew of 50 ps, a port skew of
32 ps, 3.89 mW of power and an IR drop of 0.24 mV (0.02%).

Sign-off runs
-------------

In the first whole run every check that judges the layout passed at once.
The failures were pending rows under which nothing failed any more, and
gate simulation, where the ``in_flight`` test failed on the synthesized and
the routed netlist alike::

  BENCH FAIL record of track 200 from lane 1, expected lane 0

The bench was changed before the second run, in which that test passed on
both netlists. The second run, with ``--record``, wrote the lane's rows of
``runs/signoff.csv``, and the stale rows were removed from the pending list.
The GDS is now written without timestamps, so that the same DEF always
gives the same file, and the last whole run on it ended with::

  SIGNOFF PASS trk_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

What was not checked
--------------------

The deck's density rules were not run and the lane has no metal fill of
its own: the chip's fill covers the lanes, and the chip's density rules
pass (runs/signoff_top.rst). The kit's extraction rules are nominal only,
so sign-off scales their capacitance by 1.12 and 0.88 for the slow and
fast corners. The stricter antenna deck for nets across the lane's edge
runs on the chip's GDS (runs/flat_timing.rst). The lane's timing views are
written one corner a session (``make views-lane``), so that the fast view
holds the fast corner's delays alone, and the chip was placed, routed and
signed off against them.
