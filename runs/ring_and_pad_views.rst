Core ring spacing and the pad cells' Liberty views
===================================================

Two faults of release 2.1 that its sign-off run did not report: the chip's
sign-off read six pad cells from two Liberty files at every corner, and the
core rings on TopMetal2 broke the kit's recommended rule TM2.bR. This
record gives what was run on each, before and after the change, in the
working build of this change.

Pad cells' Liberty views
------------------------

The chip's sign-off configuration named the kit's pad library as a macro
without views, and added the pad views of each corner's core voltage as an
extra library of the corner. The sign-off took the macro's views from the
kit too, and for each corner role the kit has two: one for the chip's core
voltage and one for a higher one. A run of the corners check (``signoff
run ... --only corners``) with release 2.1's configuration on this layout
read, at the slow corner::

   sg13g2_io_slow_1p08V_3p0V_125C.lib
   sg13g2_io_slow_1p35V_3p0V_125C.lib

so that sg13g2_IOPadIn, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss,
sg13g2_IOPadOut16mA, sg13g2_IOPadVdd and sg13g2_IOPadVss were each defined
twice, and at the typical (1.5 V) and fast (1.65 V) corners likewise. The check
passed 12 of 12 items: the sign-off command here looks for cells defined
twice only at a corner that holds a library of the project's own, and all
of these are the kit's.

The macro entry now has an empty lib, so that the corners' extra views
(1.08 V slow, 1.2 V typical, 1.32 V fast) are the pad cells' only Liberty.
A first version named those views in the macro entry and dropped them from
the corners; CI's design, bench, coverage and mutant run then failed on
``sg13g2_IOPadIOVss`` without a model, because the bench takes the pad
models from the corners' libraries while the lane's views are not built.
A timing run (``--only timing``) on the new layout with the final
configuration read one pad view at each corner, as its session scripts
list them::

   slow_1p08V_125C   sg13g2_io_slow_1p08V_3p0V_125C.lib
   typ_1p20V_25C     sg13g2_io_typ_1p2V_3p3V_25C.lib
   fast_1p32V_m40C   sg13g2_io_fast_1p32V_3p6V_m40C.lib

It passed its eight checks with setup +0.291 ns and hold +0.086 ns. No
project check reads the sign-off's library list; this was read by hand
from the two runs' scripts.

TM2.bR on the core rings
------------------------

The core ring had two 10 um rings 4 um apart, 8 um outside the core edge.
On the north and south sides they are TopMetal2, and the rule TM2.bR asks
for 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of
more than 50 um. Release 2.1's layout was first built again in the working
build from the unchanged checkout, whose build inputs are release 2.1's
(the same ``handoff/MANIFEST``). The kit's deck, run flat on its sealed GDS
(seal ring, before fill; the fill adds no TopMetal2 drawing) with
its TopMetal2 table and recommended rules on, reported no TM2.bR marker
(7 minutes). It runs the rule as a separation between TopMetal2 and its own
wide part, which does not see the gap between two wide lines. The
project's script ``scripts/tm2_wide_space.py`` measures the spaces of the
merged drawing itself, and on the same GDS it gave::

   TopMetal2 of elbe_trk: 321 merged shapes, 4 spaces under 5.0 um over a run of more than 50.0 um, 2 of them beside a line wider than 5.0 um
     TM2.bR at (1239.84, 342.88): 4.000 um over 1789.92 um
     TM2.bR at (1239.84, 2136.80): 4.000 um over 1789.92 um
   TM2.bR FAIL: 2 markers in elbe_trk

The two other spaces lie between 4 um straps and a lane's pins, neither
wider than 5 um. The rings are now 5 um apart and the inner ring 7 um from
the core edge, so that the outer ring, the pad straps (at the same eleven
x positions) and the 32 um of the ring stay. On the new layout's final GDS
(``make tm2-wide-space``)::

   TopMetal2 of elbe_trk: 321 merged shapes, 2 spaces under 5.0 um over a run of more than 50.0 um, 0 of them beside a line wider than 5.0 um
   TM2.bR PASS: no marker in elbe_trk

``make tm2-wide-space-cases`` (a CI step) writes five small layouts and
holds the script to them: two 10 um lines 4.0 um apart over 100 um, and a
4 um line 4.9 um beside a 10 um line over 60 um, fail; the same lines 5.0
um apart, two 4 um lines 4.0 um apart, and two 10 um lines 4.0 um apart
over 50 um, pass. With the script's bound cut to 4.0 um, the step failed on
both failing cases.

The new layout
--------------

The chip was placed and routed again from the floorplan with the new grid;
the lane is unchanged. The ECO stage ended with setup +0.236 ns and hold
+0.135 ns on the router's extraction. The sign-off's size, placement,
slack, constraint, exception and routing checks on it, with ``--record``,
passed and wrote the main figures into ``runs/signoff.csv``. The power
check needs the lane's own run, so it ran with ``--record`` after a lane
sign-off on the same build (``SIGNOFF PASS trk_lane: 29 passed``, record 17
of 17, the lane's figures unchanged):

==============================  ==============  ==============
figure                          release 2.1     this layout
==============================  ==============  ==============
setup slack, slow corner        +0.232 ns       +0.291 ns
hold slack, fast corner         +0.090 ns       +0.086 ns
cell area                       593,713 um2     594,561 um2
wire length                     3,240,730 um    3,225,530 um
power, workload, typical        22.66 mW        22.48 mW
==============================  ==============  ==============
