Elbe-TRK release notes
======================

Release 1.0
-----------

=======================  ======================================================
item                     value
=======================  ======================================================
commit                   ``87fef87fc1056e7836a382920ce585bf23207bc2``
design inputs            unchanged since commit ``1102249``, the commit that
                         release 1.0's hand-off manifest names
RTL freeze               commit ``24c1236``, ``N_LANES`` = 3
die                      2,479.68 um square (6,148,812.9 um2), core 1,753.92 um
                         square
release run              ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
                         fresh clone with an empty build folder
                         (runs/release.rst)
=======================  ======================================================

The release commit holds no design change against the build that the
chip's sixth whole run signed off: the commits after ``1102249`` changed
only records, documents and the hand-off views' manifest. The release run
built both levels again from the RTL to GDS and judged them with the
sign-off command's release bars.

Sign-off at release
-------------------

=====================================  ==================================================
check                                  result (release run)
=====================================  ==================================================
lane (``trk_lane``), release bars      SIGNOFF PASS, 29 checks passed, faults 4 of 4,
                                       record 17 of 17 figures within bounds
chip (``elbe_trk``), release bars      SIGNOFF PASS, 33 checks passed, rebuilt
                                       10 of 10, goals 5 of 5, faults 11 of 11,
                                       record 19 of 19 figures within bounds
``make checks``                        8 passed, 0 failed
stricter antenna deck                  ANTENNA PASS, no marker in 31 rules
hand-off (``make handoff``)            views, SPEF, reports and manifests written;
                                       MANIFEST equal to the committed one
=====================================  ==================================================

The check lines of both release runs are in runs/release_excerpt.txt.

Figures
-------

Each figure is that of the release run named; the targets and limits are
those of the Elbe-TRK specification and the chip's locked limits.

=============================  =========================  ======================================  ==============================
target                         limit                      measured                                run
=============================  =========================  ======================================  ==============================
core clock, slow corner        7.518 ns, slack >= 0       lane +1.028 ns, chip +0.178 ns          release sign-off, both levels
hold, fast corner              slack >= 0                 lane +0.050 ns, chip +0.069 ns          release sign-off, both levels
flat timing, all levels        slack >= 0, both modes     setup +0.177 ns, hold +0.069 ns          release ``make checks``
pad-to-register budgets        every interface met        all 46 rows met at both corners          release ``make checks``
lanes                          3 to 5                     3                                       release sign-off, chip goals
concurrent bursts              at least the lane count    3                                       release sign-off, chip bench
dropped samples                0                          0                                       release sign-off, chip goals
die area                       at most 6,148,813 um2      6,148,812.9 um2                         release sign-off, chip goals
power, workload, typical       recorded                   chip 44.79 mW, each lane 3.886 mW       release sign-off, both levels
static IR drop                 3% over both levels        0.38% VDD, 0.48% VSS                     release ``make checks``
DRC and LVS                    clean                      clean at both levels                    release sign-off, both levels
=============================  =========================  ======================================  ==============================

Delivered views
---------------

``make handoff`` wrote ``build/handoff/`` and its manifest. The manifest of
the release build equals the committed ``handoff/MANIFEST``, and the final
GDS of the chip has the SHA-256 that it names
(``f275f4828b0c2e35fbce...``): the clean rebuild repeated the GDS byte for
byte. The views are described in the Elbe-TRK hand-off notes.

What 1.0 closes
---------------

* The function of the Elbe-TRK specification with three correlator lanes,
  tested by the chip bench in all of its runs and by the reference model's
  tests.
* Both levels signed off with the release bars on a clean rebuild, the
  outline fixed at RTL freeze met as a goal.
* Every serious finding of both design reviews whose cause lies in the RTL
  or the constraints has a fault that the sign-off puts back and sees caught
  (11 in the chip's configuration, 4 in the lane's).
* The pad list, bonding diagram, interface budget table, hand-off views
  and scan description, each generated by a committed script.

What stays open
---------------

* The 747 markers of the kit's recommended Pad.fR rules where a bond pad
  meets its I/O cell lie inside the sign-off's black boxes and are not
  judged. Their causes are recorded in runs/pad_junction.rst.
* The package drawing is assumed (a common 56-lead QFN, 8 x 8 mm), so the
  bond wire lengths and angles are estimates.
* The kit rates no supply pad. The project rates a core supply pad at
  1,050 mA from its metal, and the I/O supply currents were not computed.
* No capture patterns exist for the scan chains, and the SRAMs have no test
  access of their own.
* The sign-off's RTL check rests 206 of 14,993 compare points (the FLL's
  cross products) on 20,000 random cycles rather than a proof.
* The check of a scan read against a track in flight at evaluation time
  cannot be seen at the pins. It rests on a k-induction run whose copy is
  not in the repository (tb/README.rst).
* Three mutants survive at the chip's level and four at the lane's; the
  tests' reasons are in tb/README.rst.
* Metal2's worst 800 um window passes its 25% fill rule with 0.3 points to
  spare.
* The FLL's largest correction is about 19 Hz a dump, so a burst removes
  only about half of its start error. A lane is taken 1,024 samples before
  its burst.
* The design routes to 62,594 cells (63,956 with antenna diodes) at all
  levels, against about 47,800 planned after trial synthesis and 30,000 in
  the first estimate (Elbe-TRK specification, section RTL freeze).
